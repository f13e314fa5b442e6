#!/usr/bin/env bash
# Runs the bench in Verilator on a copy of the RTL with one sign-off mutant applied by hand.
#
#   tests/mutant_probe.sh MUTANT [RUN ...]
#
# MUTANT is a mutant number of the sign-off draw (see mutant_edits below), or
# "base" for the RTL as it is. With no RUN, every run of the top bench's
# plusargs is made. The copy and the bench go to build/mutant_probe/MUTANT,
# or to build/mutant_probe/MUTANT-TAG with PROBE_TAG=TAG. PROBE_TB=FILE
# builds FILE in place of tb/rast_tb.sv, for example an earlier testbench.
# PROBE_SOURCES=DIR takes rtl/, tb/ and sim/ from DIR, with the sources and
# runs of the design file PROBE_DESIGN (designs/rast_top.json by default).
# Paths in the design file are read relative to DIR.
# The script exits 0 only when every run passes, so a mutant that a run
# catches exits 1. It exits 2 when the edit can't be made or no instance
# reports the mutant in a run.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mutant=${1:?usage: tests/mutant_probe.sh MUTANT [RUN ...]}
shift
threads=${PROBE_THREADS:-4}
period_ns=0.888
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=$(realpath -s "${PROBE_SOURCES:-$root}")
design=$(realpath -s "${PROBE_DESIGN:-$root/designs/rast_top.json}")
prefix=$(realpath -s --relative-to="$root" "$sources")
work=$root/build/mutant_probe/$mutant${PROBE_TAG:+-$PROBE_TAG}
testbench=$(realpath -s "${PROBE_TB:-$sources/tb/rast_tb.sv}")
rm -rf "$work"
mkdir -p "$work"
cp -r "$sources/rtl" "$work/rtl"

spine_line=65

# Edits
# Each edit names a file, a line, the text it must find there and the text
# that replaces it, and fails if the line does not hold that text once. An
# instance-level mutant is limited to its instance by the path that %m gives.
edit() {
    python3 - "$work/rtl/$1" "$2" "$3" "$4" <<'EOF' || exit 2
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[line - 1].count(old) != 1:
    sys.exit(f"{path}:{line}: expected '{old}' once, found: {lines[line - 1].strip()}")
lines[line - 1] = lines[line - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
EOF
}

insert_after() {
    python3 - "$work/rtl/$1" "$2" "$3" <<'EOF'
import sys
path, line, text = sys.argv[1], int(sys.argv[2]), sys.argv[3]
lines = open(path).read().split("\n")
lines[line:line] = text.split("\n")
open(path, "w").write("\n".join(lines))
EOF
}

# Declares "here", set in the instance whose path ends in $2. The path is
# taken outside any named or declaring block, where %m would name the block.
marked=0
mark_instance() {
    marked=1
    insert_after "$1" "$3" "    string here_path;
    bit here = 1'b0;
    initial begin
        here_path = \$sformatf(\"%m\");
        here = here_path.len() >= ${#2} && here_path.substr(here_path.len() - ${#2}, here_path.len() - 1) == \"$2\";
        if (here)
            \$display(\"mutant probe: %m is mutated\");
    end"
}

mutant_edits() {
    case $1 in
        base) ;;
        8)
            # rtl/top/spine.sv:65, stage_clk_en[12] (column 1, bit 4) read as 0 where it shifts into column 2
            edit top/spine.sv $spine_line "stage_clk_en[column] <= stage_clk_en[column - 1];" \
                "stage_clk_en[column] <= stage_clk_en[column - 1] & ((column == 2) ? 8'hEF : 8'hFF);" ;;
        20)
            # rtl/part/tester.sv:110, the reset write of t1_col_offset[1][4] stuck off, in every partition
            edit part/tester.sv 110 "t1_col_offset[k][c] <= '0;" \
                "if (!(here && k == 1 && c == 4)) t1_col_offset[k][c] <= '0;"
            mark_instance part/tester.sv "u_tester" 32 ;;
        22)
            # rtl/common/clk_gate.sv:13, SE of u_part_4.u_root_gate stuck at 0
            edit common/clk_gate.sv 13 ".SE   (test_enable)," ".SE   (here ? 1'b0 : test_enable),"
            mark_instance common/clk_gate.sv "dut.u_part_4.u_root_gate" 8 ;;
        25)
            # rtl/common/rst_sync.sv:21, arst_n of u_core_reset stuck at 1 in the test-mode bypass
            edit common/rst_sync.sv 21 "test_mode ? arst_n : stages[1]" "test_mode ? (here ? 1'b1 : arst_n) : stages[1]"
            mark_instance common/rst_sync.sv "dut.u_core_reset" 8 ;;
        102)
            # rtl/part/list_ctl.sv:172, flush stuck at 0 in the output register's reset, in every partition
            edit part/list_ctl.sv 172 "if (!rst_n || flush) begin" "if (!rst_n || (here ? 1'b0 : flush)) begin"
            mark_instance part/list_ctl.sv "u_list_ctl" 32 ;;
        104)
            # rtl/part/tester.sv:110, the reset write of t1_col_offset[0][5] inverted (done out of
            # reset, where the functional write after it wins), in every partition
            edit part/tester.sv 110 "t1_col_offset[k][c] <= '0;" \
                "if (!(here && k == 0 && c == 5)) t1_col_offset[k][c] <= '0;"
            edit part/tester.sv 98 "always_ff @(posedge clk) begin" \
                "always_ff @(posedge clk) begin if (here && rst_n) t1_col_offset[0][5] <= '0;"
            mark_instance part/tester.sv "u_tester" 32 ;;
        *)
            echo "unknown mutant $1" >&2
            exit 2 ;;
    esac
}

mutant_edits "$mutant"
if [ "$mutant" != base ]; then
    diff -ru "$sources/rtl" "$work/rtl" > "$work/mutant.diff" || true
    [ -s "$work/mutant.diff" ] || { echo "mutant $mutant changed nothing" >&2; exit 2; }
fi

# Bench, with the sources and plusargs of the top's design file
mapfile -t design_files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"]:
    print(f)
' "$design")
mapfile -t bench_files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["bench"]["files"]:
    print(f)
' "$design")
if [ $# -eq 0 ]; then
    mapfile -t runs < <(python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p.removeprefix("+test="))
' "$design")
else
    runs=("$@")
fi

design_sources=()
for f in "${design_files[@]}"; do
    design_sources+=("$work/${f#"$prefix"/}")
done
packages=()
tops=()
for f in "${bench_files[@]}"; do
    f=${f#"$prefix"/}
    case $f in
        *_pkg.sv) packages+=("$sources/$f") ;;
        tb/rast_tb.sv) tops+=("$testbench") ;;
        *) tops+=("$sources/$f") ;;
    esac
done

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module rast_tb "${packages[@]}" "$sources/sim/fakeram_256x128.sv" "$sources/sim/fakeregfile_64x64.sv" \
    "$sources/sim/ser_lane_model.sv" "$cells" "${design_sources[@]}" "${tops[@]}" \
    --Mdir "$work/obj" -o "$work/bench" -j "$threads" -CFLAGS -O1 > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; exit 1; }

# Runs
failed=0
unmarked=0
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    status=0
    "$work/bench" "+test=$run" "+period_ns=$period_ns" > "$work/$run.log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$work/$run.log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$work/$run.log"; then
        printf '%-14s pass  %6.1f s\n' "$run" "$seconds"
    else
        printf '%-14s FAIL  %6.1f s  %s\n' "$run" "$seconds" \
            "$(grep -m 1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$work/$run.log" || echo "exit $status")"
        failed=$((failed + 1))
    fi
    if [ $marked -eq 1 ] && ! grep -q '^mutant probe: ' "$work/$run.log"; then
        echo "$run: no instance reported the mutant" >&2
        unmarked=$((unmarked + 1))
    fi
done
echo "mutant $mutant: $failed of ${#runs[@]} runs failed"
[ $unmarked -eq 0 ] || exit 2
[ $failed -eq 0 ]
