#!/usr/bin/env bash
# Proves sign-off mutants equal to the RTL with SymbiYosys, on the logic around each of them.
#
#   tests/mutant_equiv.sh [MUTANT ...]
#
# The default list: 20 104 102 102-setup tester-bad 102-busy 102-setup-bad 102-setup-fold-bad 8-spine
#
# Mutants 20 and 104 are proved on the tester and the coverage buffers as
# rast_part wires them. The coverage RAM's write pins count only while its
# write enable is high, and the tester's other outputs go nowhere else.
# Mutant 102 is proved in two parts. On the list controller alone (102),
# under the start rule of MBIST (flush rises only on an idle list
# controller), every output is equal, and item_kind and item_buf are equal
# while item_valid is high. On setup and walker (102-setup), the two sides
# take their own item kind and buffer, equal while item_valid is high, and
# every output is equal, item_ready included. Each part sees the other's
# outputs only through registers, so the two together cover the loop
# between them. The list SRAM's pins count only while it is enabled.
#
# Each proof is an equivalence miter, proved by PDR (102-setup by
# k-induction on a folded miter, see below). Its registers have no
# init value, and same_start.py ties each register of the mutant to the same
# register of the RTL in the first cycle, so the proof covers every shared
# power-up state and every later reset. The proofs of 102 hold rst_n low in
# that first cycle, because states that no reset leads to (a full skid with
# no item, for one) would show the mutant in a flush. The script fails unless
# every proof gives its expected verdict. The "-bad" and "-busy" cases are
# changes that do reach the ports, and their proofs must fail: tester-bad
# drops the reset of t1_valid, 102-busy is mutant 102 without the start
# rule, 102-setup-bad lets the two item kinds differ while item_valid is
# high, and 102-setup-fold-bad changes a product of setup's stage 2 on the
# mutant's side, which the folded miter must still see. Mutant 8 is not
# equivalent at the spine's ports (column_awake falls two cycles early after
# a clk_en of partition 4 alone), and 8-spine must fail as well.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -eq 0 ]; then
    set -- 20 104 102 102-setup tester-bad 102-busy 102-setup-bad 102-setup-fold-bad 8-spine
fi

# Writes a renamed copy of an RTL file, with an optional one-line edit
copy_module() {
    python3 - "$@" <<'EOF'
import re, sys
source, target, old_name, new_name = sys.argv[1:5]
text = open(source).read()
text = re.sub(rf"\bmodule {old_name}\b", f"module {new_name}", text, count=1)
lines = text.split("\n")
for edit in sys.argv[5:]:
    line, old, new = edit.split("\t")
    index = int(line) - 1
    if lines[index].count(old) != 1:
        sys.exit(f"{source}:{line}: expected '{old}' once, found: {lines[index].strip()}")
    lines[index] = lines[index].replace(old, new)
open(target, "w").write("\n".join(lines))
EOF
}

tab=$'\t'
failed=0
for mutant in "$@"; do
    work=$root/build/mutant_equiv/$mutant
    rm -rf "$work"
    mkdir -p "$work"
    start=()
    engine="abc pdr"
    depth=

    case $mutant in
        20|104|tester-bad)
            case $mutant in
                20) edits=("110${tab}t1_col_offset[k][c] <= '0;${tab}if (!(k == 1 && c == 4)) t1_col_offset[k][c] <= '0;") ;;
                104) edits=("110${tab}t1_col_offset[k][c] <= '0;${tab}if (!(k == 0 && c == 5)) t1_col_offset[k][c] <= '0;"
                            "98${tab}always_ff @(posedge clk) begin${tab}always_ff @(posedge clk) begin if (rst_n) t1_col_offset[0][5] <= '0;") ;;
                tester-bad) edits=("100${tab}t1_valid <= 1'b0;${tab};") ;;
            esac
            copy_module "$root/rtl/part/tester.sv" "$work/tester_gold.sv" tester tester_gold
            copy_module "$root/rtl/part/tester.sv" "$work/tester_mutant.sv" tester tester_mutant "${edits[@]}"
            for side in gold mutant; do
                sed -e "s/^module tester_cov\b/module tester_cov_$side/" -e "s/^    tester #/    tester_$side #/" \
                    "$root/tests/mutant_equiv/tester_cov.sv" > "$work/tester_cov_$side.sv"
            done
            cp "$root/rtl/part/cov_buf.sv" "$work/cov_buf.sv"
            sources="tester_gold.sv tester_mutant.sv cov_buf.sv tester_cov_gold.sv tester_cov_mutant.sv"
            gold=tester_cov_gold
            revised=tester_cov_mutant ;;
        102|102-busy)
            copy_module "$root/rtl/part/list_ctl.sv" "$work/list_ctl_gold.sv" list_ctl list_ctl_gold
            copy_module "$root/rtl/part/list_ctl.sv" "$work/list_ctl_mutant.sv" list_ctl list_ctl_mutant \
                "172${tab}if (!rst_n || flush) begin${tab}if (!rst_n || 1'b0) begin"
            # The start rule is assumed on the RTL's side alone
            start_rule="assume (!busy);"
            [ "$mutant" = 102 ] || start_rule=";"
            sed -e "s/^module list_out\b/module list_out_gold/" -e "s/^    list_ctl u_list_ctl/    list_ctl_gold u_list_ctl/" \
                -e "s/assume (!busy);/$start_rule/" "$root/tests/mutant_equiv/list_out.sv" > "$work/list_out_gold.sv"
            sed -e "s/^module list_out\b/module list_out_mutant/" -e "s/^    list_ctl u_list_ctl/    list_ctl_mutant u_list_ctl/" \
                -e "s/assume (!busy);/;/" "$root/tests/mutant_equiv/list_out.sv" > "$work/list_out_mutant.sv"
            [ "$mutant" = 102-busy ] || grep -q "assume (!busy);" "$work/list_out_gold.sv"
            ! grep -q "assume" "$work/list_out_mutant.sv"
            sources="list_ctl_gold.sv list_ctl_mutant.sv list_out_gold.sv list_out_mutant.sv"
            gold=list_out_gold
            revised=list_out_mutant
            # MBIST comes after a reset, so the proof starts from what the reset leaves
            start=(--reset rst_n) ;;
        102-setup|102-setup-bad|102-setup-fold-bad)
            cp "$root/rtl/part/tri_setup.sv" "$root/rtl/part/walker.sv" "$work/"
            for side in gold mutant; do
                sed -e "s/^module setup_walk\b/module setup_walk_$side/" -e "s/_SIDE)/_$side)/" \
                    "$root/tests/mutant_equiv/setup_walk.sv" > "$work/setup_walk_$side.sv"
            done
            sources="tri_setup.sv walker.sv setup_walk_gold.sv setup_walk_mutant.sv"
            if [ "$mutant" = 102-setup-fold-bad ]; then
                copy_module "$root/rtl/part/tri_setup.sv" "$work/tri_setup_mutant.sv" tri_setup tri_setup_mutant \
                    "189${tab}s1_a[k] * \$signed(${tab}(s1_a[k] == 17'sd3 ? 17'sd5 : s1_a[k]) * \$signed("
                sed -i "s/^    tri_setup #/    tri_setup_mutant #/" "$work/setup_walk_mutant.sv"
                grep -q "tri_setup_mutant #" "$work/setup_walk_mutant.sv"
                sources="$sources tri_setup_mutant.sv"
            fi
            for side in gold mutant; do
                if [ "$mutant" = 102-setup-bad ]; then
                    sed -i "s/assume ({item_kind_gold, item_buf_gold} == {item_kind_mutant, item_buf_mutant});/;/" \
                        "$work/setup_walk_$side.sv"
                    ! grep -q "assume" "$work/setup_walk_$side.sv"
                fi
            done
            gold=setup_walk_gold
            revised=setup_walk_mutant
            # PDR got no further than frame 5 in ten minutes on the two
            # copies of the datapath, and k-induction on them took over 1,200 s
            # in the step. Every register pair is held equal, the item kind and
            # buffer of each stage only while that stage is valid, and the
            # mutant's logic reads the RTL's register of every other pair, so
            # the two datapaths fold into one and the step takes seconds.
            start=(--reset rst_n --hold)
            for stage in s1 s2 setup; do
                start+=(--guard "u_tri_setup.${stage}_kind=u_tri_setup.${stage}_valid"
                        --guard "u_tri_setup.${stage}_buf=u_tri_setup.${stage}_valid")
            done
            engine="smtbmc yices"
            # One step is enough for the induction. The bad cases need three
            # and four for their base case to reach the changed stage after
            # the reset.
            depth=1
            [ "$mutant" != 102-setup-bad ] || depth=3
            [ "$mutant" != 102-setup-fold-bad ] || depth=4 ;;
        8-spine)
            copy_module "$root/rtl/top/spine.sv" "$work/gold.sv" spine spine_gold
            copy_module "$root/rtl/top/spine.sv" "$work/mutant.sv" spine spine_mutant \
                "63${tab}stage_clk_en[column] <= stage_clk_en[column - 1];${tab}stage_clk_en[column] <= stage_clk_en[column - 1] & ((column == 2) ? 8'hEF : 8'hFF);"
            sources="gold.sv mutant.sv"
            gold=spine_gold
            revised=spine_mutant ;;
        *)
            echo "unknown mutant $mutant" >&2
            exit 2 ;;
    esac

    # Miter, then the shared start
    status=0
    (cd "$work" && yosys -q -l miter.log -p "read_slang $sources --top $gold --top $revised; chformal -assert -remove; \
        miter -equiv -flatten -make_assert $gold $revised miter; hierarchy -top miter; memory_map; opt_clean; \
        write_rtlil miter.il" > /dev/null 2>&1) || status=$?
    if [ $status -eq 0 ]; then
        python3 "$root/tests/mutant_equiv/same_start.py" "${start[@]}" "$work/miter.il" "$work/miter_tied.il" \
            > "$work/same_start.log" 2>&1 || status=$?
    fi
    if [ $status -ne 0 ]; then
        echo "mutant $mutant: the miter could not be built (exit $status), see $work"
        failed=$((failed + 1))
        continue
    fi

    {
        echo "[options]"
        echo "mode prove"
        [ -z "$depth" ] || echo "depth $depth"
        echo
        echo "[engines]"
        echo "$engine"
        echo
        echo "[script]"
        echo "read_rtlil miter_tied.il"
        echo "prep -top miter"
        echo
        echo "[files]"
        echo "$work/miter_tied.il"
    } > "$work/equiv.sby"

    status=0
    (cd "$work" && timeout 1200 sby -f equiv.sby > sby.log 2>&1) || status=$?
    verdict=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)[^)]*)' "$work/sby.log" | tail -n 1 || true)
    echo "mutant $mutant: ${verdict:-no verdict} (exit $status), see $work/sby.log"
    if [[ $mutant == *-bad || $mutant == *-busy || $mutant == 8-spine ]]; then
        [ $status -ne 0 ] && [[ $verdict == *FAIL* ]] || failed=$((failed + 1))
    else
        [ $status -eq 0 ] && [[ $verdict == *PASS* ]] || failed=$((failed + 1))
    fi
done
echo "$failed of $# proofs did not give the expected verdict"
[ $failed -eq 0 ]
