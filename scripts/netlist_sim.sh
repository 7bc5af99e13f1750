#!/usr/bin/env bash
# usage: scripts/netlist_sim.sh shift-slice|shift-top|bist-slice|bist-top|four-state
set -euo pipefail

task=${1:?usage: $0 shift-slice|shift-top|bist-slice|bist-top|four-state}
out=${NETSIM_DIR:-build/netsim}
slice_netlist=${SLICE_NETLIST:-build/macsec_slice/final.v}
top_netlist=${TOP_NETLIST:-build/macsec_top/final.v}
slice_report=${SLICE_SCAN_REPORT:-build/macsec_slice/reports/scan_chains.rpt}
top_report=${TOP_SCAN_REPORT:-build/macsec_top/reports/scan_chains.rpt}
plusargs=${NETSIM_PLUSARGS:-}
time_limit=${NETSIM_TIMEOUT:-3600}

run_dir=$out/$task
mkdir -p "$run_dir"
log=$run_dir/run.log
: > "$log"
started=$(date +%s)

finish() {
    local status=$1 message=$2
    echo "sim-$task $message ($(( $(date +%s) - started )) s, log $log)"
    exit "$status"
}

need() {
    [[ -s $1 ]] || finish 1 "FAIL: no $2 ($1)"
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || finish 1 "FAIL: $tool is not installed"
done

# kit cell models in every flavour that the netlists use
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit_files=(asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
           asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
cells=$out/kit_cells.v
if [[ ! -s $cells || $0 -nt $cells ]]; then
    part=$cells.$$
    for flavour in R L SL; do
        for file in "${kit_files[@]}"; do
            [[ -s $kit/$file ]] || finish 1 "FAIL: no kit model $kit/$file"
            # Flop and latch outputs get 50 ps. The clock trees have no delay here, so a flop whose
            # clock passes more buffers would otherwise capture what its neighbour launched on the same edge.
            # The gates that only feed timing checks are dropped, because Icarus runs no timing checks
            # and they cost a third of a shift run.
            if [[ $file == *SEQ* ]]; then
                sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^(\s*)buf \((QN?), /\1buf #(0.05) (\2, /' "$kit/$file" \
                    | awk '/Additional timing gates/ {skip = 1} /^[ \t]*specify/ {skip = 0} !skip'
            else
                sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/$file"
            fi
        done
    done > "$part"
    delayed=$(grep -c 'buf #(0.05)' "$part" || true)
    expected=$(( 3 * $(grep -cE '^module (DFF|SDF|DHL|DLL)' "$kit/${kit_files[0]}") ))
    if [[ $delayed -ne $expected ]]; then
        rm -f "$part"
        finish 1 "FAIL: $delayed of $expected flop and latch outputs delayed in the kit models"
    fi
    mv "$part" "$cells"
fi
models=("$cells" sim/*.v)

# renamed netlist, vector wrapper and scan harness of one level
prepare() {
    local netlist=$1 module=$2 folder=$3
    shift 3
    mkdir -p "$folder"
    python3 scripts/netlist_sim.py wrap "$netlist" "$module" "$folder" "$@" >> "$log" 2>&1 \
        || finish 1 "FAIL: cannot read $netlist, see $log"
}

# a build is reused while the command and the content of its sources are unchanged
build() {
    local top=$1 folder=$2
    shift 2
    local key compile_start
    key=$( (echo "$top $*"; cat "$@") | md5sum | cut -d' ' -f1)
    if [[ -f $folder/key && $(cat "$folder/key") == "$key" ]]; then
        return 0
    fi
    rm -rf "$folder" && mkdir -p "$folder"
    compile_start=$(date +%s)
    iverilog -g2012 -o "$folder/sim.vvp" -s "$top" "$@" > "$folder/compile.log" 2>&1 \
        || finish 1 "FAIL: iverilog, see $folder/compile.log"
    echo "compile $top: $(( $(date +%s) - compile_start )) s" >> "$log"
    echo "$key" > "$folder/key"
}

simulate() {
    local folder=$1
    shift
    local run_start status=0
    run_start=$(date +%s)
    timeout "$time_limit" vvp -n "$folder/sim.vvp" "$@" $plusargs >> "$log" 2>&1 || status=$?
    echo "run: $(( $(date +%s) - run_start )) s, exit $status" >> "$log"
    [[ $status -ne 124 ]] || echo "TIME-OUT after $time_limit s" >> "$log"
    return $status
}

# the bench's result line, a pass only with a clean exit
verdict() {
    local pattern=$1 status=$2 line
    line=$(grep -m1 -oE "$pattern (PASS|FAIL).*" "$log" || true)
    if [[ $status -eq 0 && $line == *PASS* ]]; then
        finish 0 "${line#"$pattern "}"
    fi
    [[ -n $line ]] || line="$pattern FAIL: no result line, exit $status"
    finish 1 "${line#"$pattern "}"
}

case $task in
shift-slice)
    need "$slice_netlist" "slice netlist"
    need "$slice_report" "slice scan report"
    prepare "$slice_netlist" macsec_slice "$run_dir/slice"
    python3 scripts/netlist_sim.py lengths --slice-report "$slice_report" --out "$run_dir/chains.txt" >> "$log" 2>&1 \
        || finish 1 "FAIL: $(tail -1 "$log")"
    build scan_shift_tb "$run_dir/sim" tb/netlist/scan_shift_tb.sv "$run_dir/slice/scan_dut.v" \
        "$run_dir/slice/netlist.v" "${models[@]}"
    status=0
    simulate "$run_dir/sim" +chains="$run_dir/chains.txt" || status=$?
    verdict "SCAN SHIFT" $status
    ;;

shift-top)
    need "$slice_netlist" "slice netlist"
    need "$top_netlist" "top netlist"
    need "$slice_report" "slice scan report"
    # the synthesized top has no chains of its own, only the slices in a row
    if [[ ${NETSIM_TOP_CHAINS:-} == slices ]]; then
        lengths=(--slices 8)
    else
        need "$top_report" "top scan report"
        lengths=(--top-report "$top_report" --slices 8)
    fi
    prepare "$slice_netlist" macsec_slice "$run_dir/slice"
    prepare "$top_netlist" macsec_top "$run_dir/top"
    python3 scripts/netlist_sim.py lengths --slice-report "$slice_report" "${lengths[@]}" \
        --out "$run_dir/chains.txt" >> "$log" 2>&1 || finish 1 "FAIL: $(tail -1 "$log")"
    build scan_shift_tb "$run_dir/sim" tb/netlist/scan_shift_tb.sv "$run_dir/top/scan_dut.v" \
        "$run_dir/top/netlist.v" "$run_dir/slice/ports.v" "$run_dir/slice/netlist.v" "${models[@]}"
    status=0
    simulate "$run_dir/sim" +chains="$run_dir/chains.txt" || status=$?
    verdict "SCAN SHIFT" $status
    ;;

bist-slice)
    need "$slice_netlist" "slice netlist"
    prepare "$slice_netlist" macsec_slice "$run_dir/slice"
    build bist_slice_tb "$run_dir/sim" tb/netlist/bist_slice_tb.sv "$run_dir/slice/ports.v" \
        "$run_dir/slice/netlist.v" "${models[@]}"
    status=0
    simulate "$run_dir/sim" || status=$?
    verdict "BIST" $status
    ;;

bist-top)
    need "$slice_netlist" "slice netlist"
    need "$top_netlist" "top netlist"
    prepare "$slice_netlist" macsec_slice "$run_dir/slice"
    prepare "$top_netlist" macsec_top "$run_dir/top"
    build bist_top_tb "$run_dir/sim" tb/netlist/bist_top_tb.sv "$run_dir/top/ports.v" "$run_dir/top/netlist.v" \
        "$run_dir/slice/ports.v" "$run_dir/slice/netlist.v" "${models[@]}"
    status=0
    simulate "$run_dir/sim" || status=$?
    verdict "BIST" $status
    ;;

four-state)
    # both levels run, and a missing netlist fails the task after the other level
    results=()
    failed=0
    view() {
        local name=$1 bench=$2
        shift 2
        local status=0 line
        echo "== $name" >> "$log"
        build "$bench" "$run_dir/sim-$name" "$@"
        simulate "$run_dir/sim-$name" || status=$?
        line=$(sed -n "/^== $name\$/,\$p" "$log" | grep -m1 -oE "FOUR-STATE (PASS|FAIL).*" || true)
        if [[ $status -eq 0 && $line == *PASS* ]]; then
            results+=("$name pass")
        else
            results+=("$name FAIL")
            failed=1
        fi
    }
    if [[ -s $slice_netlist ]]; then
        prepare "$slice_netlist" macsec_slice "$run_dir/slice"
        view slice reset_slice_tb tb/netlist/reset_slice_tb.sv "$run_dir/slice/ports.v" \
            "$run_dir/slice/netlist.v" "${models[@]}"
        if [[ -s $top_netlist ]]; then
            prepare "$top_netlist" macsec_top "$run_dir/top"
            view top reset_top_tb tb/netlist/reset_top_tb.sv "$run_dir/top/ports.v" "$run_dir/top/netlist.v" \
                "$run_dir/slice/ports.v" "$run_dir/slice/netlist.v" "${models[@]}"
        else
            results+=("no top netlist $top_netlist")
            failed=1
        fi
    else
        results+=("no slice netlist $slice_netlist")
        failed=1
    fi
    summary=$(IFS=,; echo "${results[*]}" | sed 's/,/, /g')
    if [[ $failed -eq 0 ]]; then
        finish 0 "PASS: $summary"
    fi
    finish 1 "FAIL: $summary"
    ;;

*)
    finish 1 "FAIL: unknown task $task"
    ;;
esac
