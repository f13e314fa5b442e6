#!/usr/bin/env bash
# Proves sign-off mutants equal to the RTL with SymbiYosys, on the logic around each of them.
#
#   tests/mutant_equiv.sh [MUTANT ...]
#
# The default list: 20 104 102 102-setup 8 8-refresh 8-wake 8-queue 8-beat 22, then the cases that must
# fail: tester-bad 102-busy 102-fold-bad 102-setup-bad 102-setup-fold-bad 8-spine 8-pclk 8-apb-reset
# 8-apb-reset-port 8-no-beat 8-refresh-bad 8-wake-bad 8-queue-bad 8-beat-bad 22-test.
# EQUIV_BUILD sets the output folder (build/mutant_equiv).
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
# Mutant 8 is proved on the top level in functional mode, with pclk edges at
# least 9 clk cycles apart and presetn only at power-up (wake_top.sv). The
# partitions and lanes are stand-ins with free outputs (part_stub.sv), the
# datapaths are cut, and clock_enable.py turns the core clock's gate and
# pclk into enables on clk. The proof 8 assumes two lemmas that 8-refresh
# and 8-wake prove on the RTL against itself: a STATUS change keeps the
# refresh terms of the wake register up for 18 core edges, and the mutant's
# column wake differs only within 18 edges of one. 8-wake takes the binner
# queue's head as held until it is issued, which 8-queue is to prove, and
# the stand-ins' busy rule is proved on rast_part by 8-beat. The fail cases
# show what each assumption keeps out: 8-pclk (pclk every 2 cycles),
# 8-apb-reset and 8-apb-reset-port (presetn at any time), 8-no-beat (no
# busy rule), and the lemmas with other edge counts. Mutant 22 is proved on
# rast_part with test_mode and scan_en low, the gate's clock as an enable
# and the SRAMs' read data free and shared, and 22-test lets both inputs
# move.
#
# Each proof is an equivalence miter, proved by PDR or k-induction. Its
# registers have no init value, and same_start.py ties each register of the
# mutant to the same register of the RTL in the first cycle, so the proof
# covers every shared power-up state and every later reset. The proofs of
# 102 and 8 hold the resets low in that first cycle, because states that no
# reset leads to (a full skid with no item, for one) would show the mutant.
# Several proofs fold the miter (same_start.py --hold): every register pair
# is asserted equal in every cycle and the mutant's logic reads the RTL's
# register in its place. The script fails unless every proof gives its
# expected verdict, so a time-out or an undecided proof fails it. The
# "-bad", "-busy" and other fail cases are changes or missing assumptions
# that do reach the ports or the checked registers, and their proofs must
# fail: tester-bad drops the reset of t1_valid, 102-busy is mutant 102
# without the start rule, 102-setup-bad lets the two item kinds differ while
# item_valid is high, 102-setup-fold-bad and 102-fold-bad change a register's
# logic on the mutant's side, which the folded miter must still see, and
# 8-spine is mutant 8 on the spine alone, whose column_awake falls two
# cycles early after a clk_en of partition 4 alone.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -eq 0 ]; then
    set -- 20 104 102 102-setup 8 8-refresh 8-wake 8-queue 8-beat 22 tester-bad 102-busy 102-fold-bad 102-setup-bad \
        102-setup-fold-bad 8-spine 8-pclk 8-apb-reset 8-apb-reset-port 8-no-beat 8-refresh-bad 8-wake-bad 8-queue-bad \
        8-beat-bad 22-test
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

# Changes that reach the ports, or proofs without an assumption that they need
must_fail="tester-bad 102-busy 102-fold-bad 102-setup-bad 102-setup-fold-bad 8-spine 8-pclk 8-apb-reset 8-apb-reset-port
           8-no-beat 8-refresh-bad 8-wake-bad 8-queue-bad 8-beat-bad 22-test"
must_fail=$(echo $must_fail)

# Applies sed expressions to a file one by one, each of which must change it
edit_file() {
    local file=$1 expression
    shift
    for expression in "$@"; do
        cp "$file" "$file.before"
        sed -i "$expression" "$file"
        if cmp -s "$file" "$file.before"; then
            echo "$file: '$expression' changed nothing" >&2
            return 1
        fi
        rm "$file.before"
    done
}

tab=$'\t'
failed=0
build=${EQUIV_BUILD:-$root/build/mutant_equiv}
for mutant in "$@"; do
    work=$build/$mutant
    rm -rf "$work"
    mkdir -p "$work"
    start=()
    clocks=()
    engine="abc pdr"
    mode=prove
    depth=
    boxes=
    checks="chformal -assert -remove;"
    cuts=
    top=
    limit=1200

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
        102|102-busy|102-fold-bad)
            copy_module "$root/rtl/part/list_ctl.sv" "$work/list_ctl_gold.sv" list_ctl list_ctl_gold
            edits=("172${tab}if (!rst_n || flush) begin${tab}if (!rst_n || 1'b0) begin")
            [ "$mutant" != 102-fold-bad ] || edits+=("194${tab}item_tri <= incoming[95:0];${tab}item_tri <= incoming[95:0] ^ 96'd1;")
            copy_module "$root/rtl/part/list_ctl.sv" "$work/list_ctl_mutant.sv" list_ctl list_ctl_mutant "${edits[@]}"
            # The start rule is assumed on the RTL's side alone
            start_rule="assume (!busy);"
            [ "$mutant" != 102-busy ] || start_rule=";"
            sed -e "s/^module list_out\b/module list_out_gold/" -e "s/^    list_ctl u_list_ctl/    list_ctl_gold u_list_ctl/" \
                -e "s/assume (!busy);/$start_rule/" "$root/tests/mutant_equiv/list_out.sv" > "$work/list_out_gold.sv"
            sed -e "s/^module list_out\b/module list_out_mutant/" -e "s/^    list_ctl u_list_ctl/    list_ctl_mutant u_list_ctl/" \
                -e "s/assume (!busy);/;/" "$root/tests/mutant_equiv/list_out.sv" > "$work/list_out_mutant.sv"
            [ "$mutant" = 102-busy ] || grep -q "assume (!busy);" "$work/list_out_gold.sv"
            ! grep -q "assume" "$work/list_out_mutant.sv"
            sources="list_ctl_gold.sv list_ctl_mutant.sv list_out_gold.sv list_out_mutant.sv"
            gold=list_out_gold
            revised=list_out_mutant
            # MBIST comes after a reset, so the proof starts from what the reset leaves.
            # PDR on the two whole copies ran from 51 s to over 1,200 s between
            # calls. The folded miter holds every pair equal, the item kind and
            # buffer only while item_valid is high, and needs two steps of
            # induction, because a state with an empty output register and a
            # full skid has no predecessor but does satisfy every pair.
            start=(--reset rst_n --hold
                   --guard u_list_ctl.item_kind=u_list_ctl.item_valid
                   --guard u_list_ctl.item_buf=u_list_ctl.item_valid)
            engine="smtbmc yices"
            depth=2
            [ "$mutant" = 102 ] || depth=7 ;;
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
                "65${tab}stage_clk_en[column] <= stage_clk_en[column - 1];${tab}stage_clk_en[column] <= stage_clk_en[column - 1] & ((column == 2) ? 8'hEF : 8'hFF);"
            sources="gold.sv mutant.sv"
            gold=spine_gold
            revised=spine_mutant ;;
        8|8-pclk|8-apb-reset|8-apb-reset-port|8-no-beat|8-refresh|8-refresh-bad|8-wake|8-wake-bad|8-queue|8-queue-bad)
            # Mutant 8 against the RTL, or for the lemmas the RTL against
            # itself, which lets same_start.py cut the same registers
            copy_module "$root/rtl/top/spine.sv" "$work/spine_mutant.sv" spine spine_mutant \
                "65${tab}stage_clk_en[column] <= stage_clk_en[column - 1];${tab}stage_clk_en[column] <= stage_clk_en[column - 1] & ((column == 2) ? 8'hEF : 8'hFF);"
            copy_module "$root/rtl/top/rast_top.sv" "$work/rast_top_gold.sv" rast_top rast_top_gold
            case $mutant in
                8|8-pclk|8-apb-reset*|8-no-beat)
                    copy_module "$root/rtl/top/rast_top.sv" "$work/rast_top_mutant.sv" rast_top rast_top_mutant \
                        "368${tab}spine u_spine (${tab}spine_mutant u_spine (" ;;
                *)
                    copy_module "$root/rtl/top/rast_top.sv" "$work/rast_top_mutant.sv" rast_top rast_top_mutant ;;
            esac
            for side in gold mutant; do
                sed -e "s/^module wake_top\b/module wake_top_$side/" -e "s/rast_top_SIDE/rast_top_$side/" \
                    "$root/tests/mutant_equiv/wake_top.sv" > "$work/wake_top_$side.sv"
                case $mutant in
                    8) edits=("s/LEMMAS = 0;/LEMMAS = 3;/") ;;
                    8-pclk) edits=("s/PCLK_CYCLES = 9;/PCLK_CYCLES = 2;/") ;;
                    8-apb-reset*) edits=("s/APB_RESET_ONCE = 1'b1;/APB_RESET_ONCE = 1'b0;/") ;;
                    8-refresh) edits=("s/LEMMAS = 0;/LEMMAS = 1;/") ;;
                    8-refresh-bad) edits=("s/LEMMAS = 0;/LEMMAS = 1;/" "s/CHANGE_TICKS = 18;/CHANGE_TICKS = 48;/") ;;
                    8-wake) edits=("s/LEMMAS = 0;/LEMMAS = 2;/" "s/QUEUE = 0;/QUEUE = 2;/") ;;
                    8-wake-bad) edits=("s/LEMMAS = 0;/LEMMAS = 2;/" "s/QUEUE = 0;/QUEUE = 2;/" "s/CHANGE_TICKS = 18;/CHANGE_TICKS = 12;/") ;;
                    8-queue*) edits=("s/QUEUE = 0;/QUEUE = 1;/") ;;
                    *) edits=() ;;
                esac
                [ ${#edits[@]} -eq 0 ] || edit_file "$work/wake_top_$side.sv" "${edits[@]}"
            done
            cp "$root/tests/mutant_equiv/part_stub.sv" "$work/"
            [ "$mutant" != 8-no-beat ] || edit_file "$work/part_stub.sv" "s/if (beat_held || since_reset/if (since_reset/"
            sources=
            for file in common/clk_gate common/rst_sync common/cdc_sync common/cdc_handshake top/vtx_in top/die_table \
                        top/xform top/tri_asm top/binner top/spine top/apb_regs top/perf top/bist_ctl top/core_wake; do
                sources="$sources $root/rtl/$file.sv"
            done
            sources="$sources spine_mutant.sv rast_top_gold.sv rast_top_mutant.sv part_stub.sv"
            sources="$sources wake_top_gold.sv wake_top_mutant.sv"
            gold=wake_top_gold
            revised=wake_top_mutant
            boxes="$root/tests/mutant_equiv/icg_box.v"
            clocks=(--base in_clk --tick in_pclk=in_pclk_tick)
            # The top has no checks of its own, and the lemmas are the harness's
            checks=
            # Both resets at power-up, as the bench does. The datapaths that
            # only feed values onward are cut: coordinates, table entries,
            # counter values, snapshots, the die table and the partitions and
            # lanes, which part_stub.sv stands in for.
            start=(--reset rst_n --reset presetn)
            for register in 'u_xform.[abcos]*_0*' 'u_xform.die_*' 'u_xform.out_[dxy]*' 'u_xform.[xy]_*' \
                            'u_tri_asm.[xy]_a' 'u_tri_asm.die_*' 'u_tri_asm.group_*' 'u_tri_asm.out_[xyd]*' \
                            'u_binner.coords_*' 'u_binner.[xy]_*_c' 'u_binner.mismatch_*' 'u_binner.mask_d' \
                            'u_binner.oversize_d' 'u_binner.count_*' 'u_die_table.*' 'u_vtx_in.entry*' \
                            'u_perf.drop' 'u_perf.part' 'u_perf.hold_*' 'u_apb_regs.shadow_*' 'u_apb_regs.snap_*' \
                            'u_apb_regs.prdata' 'u_part_*.free_outputs' 'u_lane_*.free_outputs'; do
                start+=(--free "u_top.$register")
            done
            case $mutant in
                8-refresh*)
                    # Any STATUS change, counter or error may come in any
                    # cycle, and nothing but the refresh path and the wake
                    # unit is left
                    for register in 'u_perf.status_last' 'u_perf.error' 'u_binner.*' 'u_spine.*' 'u_bist_ctl.*' \
                                    'u_xform.*' 'u_tri_asm.*' 'u_vtx_in.*' 'u_part_*.beat_*'; do
                        start+=(--free "u_top.$register")
                    done ;;
                8-wake*)
                    # Both sides of the lemma count core edges, and every
                    # register on clk or pclk that the core reads is left
                    # free (the refresh path and the snapshot), so the core
                    # clock's gate is taken as open: each series of core states
                    # of the design is then one of the model's. The binner's
                    # queue is left free as well, with its head held until it
                    # is issued as 8-queue proves, and all ahead of it, the
                    # other partitions' stand-ins, MBIST and the wake unit.
                    clocks+=(--open '*u_top.u_core_gate.u_icg')
                    for register in 'u_apb_regs.*' 'u_perf.snapshot_stale' 'u_perf.cleared' 'u_perf.error' \
                                    'u_binner.queue_*' 'u_binner.head_pointer' 'u_binner.write_pointer' \
                                    'u_binner.*_c' 'u_binner.*_d' 'u_xform.*' 'u_tri_asm.*' 'u_vtx_in.*' \
                                    'u_part_[0-35-7].*' 'u_bist_ctl.*' 'u_wake.*' 'core_busy_wake' \
                                    'core_idle' 'partitions_up' 'u_apb_reset*'; do
                        start+=(--free "u_top.$register")
                    done ;;
                8-queue*)
                    # The transform, assembly and the binner's queue, with
                    # the rest left free. 8-queue-bad also cuts the
                    # transform's count of reserved queue slots.
                    for register in 'u_apb_regs.*' 'u_perf.*' 'u_spine.*' 'u_part_*.*' 'u_bist_ctl.*' \
                                    'u_binner.hold_count' 'u_binner.quiet_count' 'u_binner.awake' 'u_binner.tri_valid'; do
                        start+=(--free "u_top.$register")
                    done
                    [ "$mutant" != 8-queue-bad ] || start+=(--free u_top.u_xform.credit_used) ;;
            esac
            # Mutant 8 clears bit 4 of columns 2 and 3 of stage_clk_en, and
            # column_busy shows it in those two columns. The other bits are
            # held equal.
            case $mutant in
                8|8-pclk|8-apb-reset|8-no-beat)
                    start+=(--hold --own u_top.u_spine.stage_clk_en=efefffff --own u_top.u_spine.column_busy=3) ;;
                8-apb-reset-port)
                    # The wake register and the wake unit may differ too, and
                    # with them the core clock, so the trace runs on to a port
                    start+=(--hold --own u_top.u_spine.stage_clk_en=efefffff --own u_top.u_spine.column_busy=3
                            --own u_top.core_busy_wake --own 'u_top.u_wake.*') ;;
                *) start+=(--hold) ;;
            esac
            limit=1800
            case $mutant in
                8)
                    # With the two lemmas, which 8-refresh and 8-wake prove, the step is short
                    engine="smtbmc yices"
                    depth=3 ;;
                8-pclk|8-apb-reset*|8-no-beat|8-wake-bad|8-queue-bad)
                    # A bounded search finds the fail cases, where PDR was
                    # still short of their depth after ten minutes, or gave
                    # no trace
                    engine="smtbmc yices"
                    mode=bmc
                    depth=60
                    [ "$mutant" != 8-no-beat ] || depth=90
                    if [ "$mutant" = 8-apb-reset-port ]; then
                        # The port trace is 62 steps long, which ABC's BMC
                        # reached in about 19 minutes where the SMT solver
                        # was still at step 54 after 30
                        engine="abc bmc3"
                        depth=72
                        limit=2400
                    fi ;;
            esac ;;
        8-beat|8-beat-bad)
            sources=
            for file in common/clk_gate part/sram_list part/sram_cov part/tri_in part/list_ctl part/tri_setup part/walker \
                        part/tester part/cov_buf part/stream_out part/mbist part/rast_part; do
                sources="$sources $root/rtl/$file.sv"
            done
            cp "$root/tests/mutant_equiv/part_beat.sv" "$work/part_beat.sv"
            [ "$mutant" != 8-beat-bad ] || edit_file "$work/part_beat.sv" "s/if (beat_held ||/if (beat_seen ||/"
            sources="$sources part_beat.sv"
            top=part_beat
            boxes="$root/tests/mutant_equiv/icg_box.v $root/tests/mutant_equiv/sram_box.v"
            # The bus protocol that tri_in checks is the top's to keep, and
            # is assumed here. The partition's other checks are left out.
            checks="async2sync; chformal -lower; chformal -assert2assume a:src=*/tri_in.sv:*; chformal -assert -remove a:src=*/rtl/part/*;"
            cuts="cutpoint t:fakeram_256x128 t:fakeregfile_64x64;"
            clocks=(--base clk) ;;
        22|22-test)
            copy_module "$root/rtl/part/rast_part.sv" "$work/rast_part_gold.sv" rast_part rast_part_gold
            copy_module "$root/rtl/part/rast_part.sv" "$work/rast_part_mutant.sv" rast_part rast_part_mutant \
                "62${tab}.test_enable (test_mode || scan_en),${tab}.test_enable (1'b0),"
            for side in gold mutant; do
                sed -e "s/^module part_gate\b/module part_gate_$side/" -e "s/rast_part_SIDE/rast_part_$side/" \
                    "$root/tests/mutant_equiv/part_gate.sv" > "$work/part_gate_$side.sv"
                [ "$mutant" = 22 ] || edit_file "$work/part_gate_$side.sv" "s/FUNCTIONAL = 1'b1;/FUNCTIONAL = 1'b0;/"
            done
            sources=
            for file in common/clk_gate part/sram_list part/sram_cov part/tri_in part/list_ctl part/tri_setup part/walker \
                        part/tester part/cov_buf part/stream_out part/mbist; do
                sources="$sources $root/rtl/$file.sv"
            done
            sources="$sources $root/tests/mutant_equiv/sram_free.sv"
            sources="$sources rast_part_gold.sv rast_part_mutant.sv part_gate_gold.sv part_gate_mutant.sv"
            gold=part_gate_gold
            revised=part_gate_mutant
            boxes="$root/tests/mutant_equiv/icg_box.v"
            clocks=(--base in_clk)
            # From every shared state, with the SRAMs' read data shared and free
            start=(--hold --free 'u_part.g_*.u_sram.u_ram.read_word')
            engine="smtbmc yices"
            depth=1
            [ "$mutant" = 22 ] || depth=3 ;;
        *)
            echo "unknown mutant $mutant" >&2
            exit 2 ;;
    esac

    # Miter, or the one design of a property, then the clocks and the shared start
    status=0
    read="${boxes:+read_verilog -sv -lib $boxes; }"
    if [ -z "$top" ]; then
        top=miter
        script="${read}read_slang $sources --top $gold --top $revised; $checks \
            miter -equiv -flatten -make_assert $gold $revised miter; hierarchy -top miter; $cuts"
    else
        script="${read}read_slang $sources --top $top; $checks flatten; $cuts"
        start=(--property)
    fi
    [ ${#clocks[@]} -eq 0 ] || script="$script memory_map; dffunmap;"
    (cd "$work" && yosys -q -l miter.log -p "$script memory_map; opt_clean; write_rtlil miter.il" > /dev/null 2>&1) \
        || status=$?
    model=miter.il
    if [ $status -eq 0 ] && [ ${#clocks[@]} -ne 0 ]; then
        python3 "$root/tests/mutant_equiv/clock_enable.py" "${clocks[@]}" "$work/miter.il" "$work/miter_clocked.il" \
            > "$work/clock_enable.log" 2>&1 || status=$?
        model=miter_clocked.il
    fi
    if [ $status -eq 0 ] && [ "${start[0]:-}" != --property ]; then
        python3 "$root/tests/mutant_equiv/same_start.py" "${start[@]}" "$work/$model" "$work/miter_tied.il" \
            > "$work/same_start.log" 2>&1 || status=$?
        model=miter_tied.il
    fi
    if [ $status -ne 0 ]; then
        echo "mutant $mutant: the miter could not be built (exit $status), see $work"
        failed=$((failed + 1))
        continue
    fi

    {
        echo "[options]"
        echo "mode $mode"
        [ -z "$depth" ] || echo "depth $depth"
        echo
        echo "[engines]"
        echo "$engine"
        echo
        echo "[script]"
        echo "read_rtlil $model"
        echo "prep -top $top"
        echo
        echo "[files]"
        echo "$work/$model"
    } > "$work/equiv.sby"

    status=0
    (cd "$work" && timeout "$limit" sby -f equiv.sby > sby.log 2>&1) || status=$?
    verdict=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)[^)]*)' "$work/sby.log" | tail -n 1 || true)
    echo "mutant $mutant: ${verdict:-no verdict} (exit $status), see $work/sby.log"
    if [[ " $must_fail " == *" $mutant "* ]]; then
        [ $status -ne 0 ] && [[ $verdict == *FAIL* ]] || failed=$((failed + 1))
    else
        [ $status -eq 0 ] && [[ $verdict == *PASS* ]] || failed=$((failed + 1))
    fi
done
echo "$failed of $# proofs did not give the expected verdict"
[ $failed -eq 0 ]
