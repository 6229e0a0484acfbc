#!/usr/bin/env bash
set -u
name=netlist-bench
run=skew-bench
test=skew
seed=1
jobs=3
top_netlist=build/flow-jvu_top/final.v
channel_netlist=build/flow-jvu_channel/final.v
out=build/checks/netlist_bench
summary=
repo=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "CHECK FAIL $name: $1"
    if [ -n "$summary" ] && mkdir -p "$(dirname "$summary")"; then
        cat "$out/summary.part" 2>/dev/null || echo "run $run, written by scripts/netlist_bench.sh"
        echo
        echo "FAIL $run: $1"
    fi > "${summary:-/dev/null}"
    exit 1
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "no value for $1"
    case $1 in
        --top) top_netlist=$2 ;;
        --channel) channel_netlist=$2 ;;
        --run) run=$2 ;;
        --seed) seed=$2 ;;
        --jobs) jobs=$2 ;;
        --build) out=$2 ;;
        --summary) summary=$2 ;;
        *) fail "unknown argument $1" ;;
    esac
    shift 2
done
summary=${summary:-$out/runs/skew_bench.txt}
top_path=$top_netlist
channel_path=$channel_netlist
for file in "$top_netlist" "$channel_netlist"; do
    [ -f "$file" ] || fail "no netlist $file"
done
top_netlist=$(realpath "$top_netlist")
channel_netlist=$(realpath "$channel_netlist")
mkdir -p "$out"
out=$(realpath "$out")
summary=$(realpath -m "$summary")
mkdir -p "$(dirname "$summary")"
rm -f "$out/summary.part" "$out/netlists.txt" "$summary"
cd "$repo"

# design, bench and run settings from the design file
settings=$(python3 - "$test" <<'EOF'
import json, sys
design = json.load(open("designs/jvu_top.json"))
bench = design["bench"]
runs = [line for line in bench["plusargs"] if f"+test={sys.argv[1]} " in line + " "]
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(runs) != 1 or len(period) != 1:
    sys.exit(1)
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(bench["top"])
print(f"{runs[0]} +period_ns={period[0]}")
EOF
) || fail "designs/jvu_top.json has no single bench run +test=$test or no core_clk period"
rtl_files=$(sed -n 1p <<< "$settings")
bench_files=$(sed -n 2p <<< "$settings")
bench_top=$(sed -n 3p <<< "$settings")
plusargs="$(sed -n 4p <<< "$settings") +verilator+seed+$seed"
for file in $rtl_files $bench_files; do
    [ -f "$file" ] || fail "no file $file"
done
[[ " $bench_files " == *" tb/fakeram_256x64.sv "* ]] || fail "the bench has no macro model tb/fakeram_256x64.sv"

# netlists without filler and tap cells, which have no function
for level in jvu_top jvu_channel; do
    source=$top_netlist
    [ $level = jvu_channel ] && source=$channel_netlist
    cp "$source" "$out/$level.source.v" || fail "cannot copy $source"
    grep -Ev '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$' "$out/$level.source.v" > "$out/$level.v"
    grep -Eq '^ *(FILLER|TAPCELL|DECAP)' "$out/$level.v" && fail "filler or tap cells left in $out/$level.v"
    grep -q "^module $level\b" "$out/$level.v" || fail "$source does not hold module $level"
    echo "$level $(sha256sum < "$out/$level.source.v" | cut -d' ' -f1)" \
        "$(( $(wc -l < "$out/$level.source.v") - $(wc -l < "$out/$level.v") ))" >> "$out/netlists.txt"
    rm "$out/$level.source.v"
done
grep -q '^ *jvu_channel ' "$out/jvu_top.v" || fail "$top_path instantiates no jvu_channel"
unbound=
for target in $(sed -n 's/^ *bind \([A-Za-z0-9_]*\) .*/\1/p' $bench_files | sort -u); do
    grep -q "^module $target\b" "$out/jvu_top.v" "$out/jvu_channel.v" || unbound="$unbound${unbound:+, }$target"
done
netlist_field() {
    awk -v level="$1" -v field="$2" '$1 == level { print $field }' "$out/netlists.txt"
}

# The kit's models are written for the regular-threshold cells only. The other flavours have the same
# functions, so copies take their names.
kit_files=$(printf "$models/asap7sc7p5t_%s_RVT_TT_*.v " AO INVBUF OA SIMPLE)
sequential_file=$(printf "$models/asap7sc7p5t_SEQ_RVT_TT_*.v")
for file in $kit_files $sequential_file; do
    [ -f "$file" ] || fail "no cell models $file"
done
flavours=$(cat "$out/jvu_top.v" "$out/jvu_channel.v" | grep -o '_ASAP7_75t_[A-Z]*\b' | sed 's/_ASAP7_75t_//' | sort -u)
[ -n "$flavours" ] || fail "no ASAP7 cells in the netlists"
flavours=$(echo R $flavours | tr ' ' '\n' | sort -u)
rm -f "$out/cells.v"
for flavour in $flavours; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit_files >> "$out/cells.v"
done

# The kit's sequential cells are UDP tables, which Verilator evaluates without nonblocking assignment, so a
# chain of flops on one clock shifts through in a single edge. Each of them gets a model of the same
# function here instead.
unknown=
sequential_cells=$(sed -n 's/^module \([A-Za-z0-9]*\)_ASAP7_75t_R .*/\1/p' $sequential_file)
[ -n "$sequential_cells" ] || fail "no sequential cells in $sequential_file"
for flavour in $flavours; do
    for cell in $sequential_cells; do
        module=${cell}_ASAP7_75t_$flavour
        case $cell in
            DFFASRHQN*) echo "module $module (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else QN <= ~D;" ;;
            DFFHQN*) echo "module $module (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;" ;;
            DFFHQ*) echo "module $module (output logic Q, input logic D, CLK);
  always_ff @(posedge CLK) Q <= D;" ;;
            DFFLQN*) echo "module $module (output logic QN, input logic D, CLK);
  always_ff @(negedge CLK) QN <= ~D;" ;;
            DFFLQ*) echo "module $module (output logic Q, input logic D, CLK);
  always_ff @(negedge CLK) Q <= D;" ;;
            DHL*) echo "module $module (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;" ;;
            DLL*) echo "module $module (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;" ;;
            ICG*) echo "module $module (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;" ;;
            SDFH*) echo "module $module (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);" ;;
            SDFL*) echo "module $module (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);" ;;
            *) unknown="$unknown $cell"
               continue ;;
        esac
        echo endmodule
    done
done >> "$out/cells.v"
[ -z "$unknown" ] || fail "no model for the kit's sequential cells$unknown"

# record head
commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
changed=$(git status --porcelain -- $rtl_files $bench_files 2>/dev/null | awk '{ print $2 }' | tr '\n' ' ')
{
    echo "run $run, bench case +test=$test, written by scripts/netlist_bench.sh"
    echo "date $(date -u '+%Y-%m-%d %H:%M UTC'), commit $commit${changed:+, changed in the work tree: $changed}"
    echo "top netlist        $top_path"
    echo "  sha256 $(netlist_field jvu_top 2)"
    echo "partition netlist  $channel_path"
    echo "  sha256 $(netlist_field jvu_channel 2)"
    echo "bench files, sha256"
    for file in $bench_files; do
        echo "  $file $(sha256sum < "$file" | cut -c1-16)"
    done
    echo "simulator $(verilator --version | cut -d' ' -f1-2), plusargs $plusargs, and +verilator+rand+reset+2 on the netlist"
} > "$out/summary.part"

# compile
verilate() {
    local view=$1
    shift
    rm -rf "$out/$view"
    mkdir -p "$out/$view"
    local start=$EPOCHREALTIME
    verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -Wno-UNOPTFLAT --x-assign unique --x-initial unique --top-module "$bench_top" --Mdir "$out/$view/obj" \
        -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "$@" > "$out/$view/build.log" 2>&1 ||
        fail "Verilator cannot build the $view bench: $(grep -m1 '%Error' "$out/$view/build.log")"
    echo "$(bc <<< "$EPOCHREALTIME - $start")" > "$out/$view/build_seconds"
}

# the RTL's clock gate wrapper holds the kit's cell
verilate rtl "$out/cells.v" $rtl_files $bench_files

# The partition netlist stands in each of the top's four jvu_channel instances.
verilate netlist rtl/jvu_pkg.sv "$out/cells.v" "$out/jvu_channel.v" "$out/jvu_top.v" $bench_files

# run
judge() {
    local view=$1
    shift
    local log=$out/$view/$test.log
    local start=$EPOCHREALTIME
    timeout 3600 "$out/$view/obj/bench" $plusargs "$@" > "$log" 2>&1
    local status=$?
    local seconds=$(bc <<< "$EPOCHREALTIME - $start")
    local worst=$(sed -n 's/^FIGURE pin_to_bank_cycles \([0-9.]*\)$/\1/p' "$log")
    local cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log")
    local rows=$(sed -n 's/^NOTE rows checked \([0-9]*\),.*/\1/p' "$log")
    local errors=$(sed -n 's/^NOTE rows checked .*, errors \([0-9]*\)$/\1/p' "$log")
    local skew_worst=$(sed -n 's/.*skew_1pct done, worst pin-to-bank \([0-9.]*\) core cycles$/\1/p' "$log")
    local misaligned=$(grep -c -E '^ERROR.*(not one whole row|written before its channel|written with channel)' "$log")
    local overflow=$(grep -c -E '^ERROR.*(overflow|STATUS|ERROR register)' "$log")
    local reasons=()
    [ $status = 0 ] || reasons+=("exit status $status")
    grep -q '^BENCH PASS$' "$log" || reasons+=("no BENCH PASS")
    [ -n "$worst" ] || reasons+=("no FIGURE pin_to_bank_cycles")
    [ -n "$cycles" ] || reasons+=("no FIGURE cycles")
    [ -n "$skew_worst" ] || reasons+=("skew_1pct did not finish")
    [ -n "$rows" ] && [ "$rows" -gt 0 ] || reasons+=("no rows checked")
    [ -n "$worst" ] && [ "$(bc <<< "$worst > 14")" = 1 ] && reasons+=("pin to bank $worst cycles over 14")
    [ "$misaligned" = 0 ] || reasons+=("$misaligned row writes not aligned")
    [ "$overflow" = 0 ] || reasons+=("$overflow overflow or status errors")
    local verdict=PASS
    if [ ${#reasons[@]} -gt 0 ]; then
        verdict=FAIL
        misses+=("$view: $(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g')")
    fi
    printf '%-8s %7.0f %6.1f %5s %8s %7s %6s %8s %8s %6s  %s\n' "$view" "$(cat "$out/$view/build_seconds")" \
        "$seconds" "${rows:--}" "${skew_worst:--}" "${worst:--}" "${cycles:--}" \
        "$([ "$misaligned" = 0 ] && echo none || echo "$misaligned")" \
        "$([ "$overflow" = 0 ] && echo none || echo "$overflow")" "${errors:--}" "$verdict" >> "$out/table.txt"
    {
        grep -E '^(FIGURE|BENCH|NOTE .*skew_1pct|NOTE rows checked)' "$log"
        grep '^ERROR' "$log" | head -10
    } | sed "s/^/$view: /" >> "$out/figures.txt"
}

rm -f "$out/table.txt" "$out/figures.txt"
printf '%-8s %7s %6s %5s %8s %7s %6s %8s %8s %6s  %s\n' view build_s run_s rows skew_p2b run_p2b cycles misalign \
    overflow errors verdict > "$out/table.txt"
misses=()
judge rtl

# Registers start at random values in the netlist, as they would in silicon.
judge netlist +verilator+rand+reset+2

# summary
{
    cat "$out/summary.part"
    echo
    echo "The netlist view is a zero-delay functional simulation without SDF, so it shows the function of the routed"
    echo "netlists with the bench's clocks, not their timing. The partition netlist stands in all four jvu_channel"
    echo "instances. Combinational cells use the kit's models, sequential cells models of the same function written"
    echo "by the script, and the register file macros the bench's model. test_mode and scan_en stay at 0. Filler and"
    echo "tap cells are left out ($(netlist_field jvu_top 3) in the top, $(netlist_field jvu_channel 3) in the partition)."
    [ -z "$unbound" ] || echo "The bench's checks bound into $unbound have no instance in the netlist and do not run there."
    echo
    echo "Pin to bank is the worst time in core cycles at the end of skew_1pct (skew_p2b) and over the whole run,"
    echo "lead_after_abort included (run_p2b). The bench fails a row whose stripes were not written in one core"
    echo "cycle (misalign), and reads the overflow bits of STATUS and ERROR after skew_1pct and at the end (overflow)."
    echo
    cat "$out/table.txt"
    echo
    cat "$out/figures.txt"
    echo
    if [ ${#misses[@]} = 0 ]; then
        echo "PASS $run"
    else
        echo "FAIL $run: $(IFS=';'; echo "${misses[*]}" | sed 's/;/; /g')"
    fi
} > "$summary" || { echo "CHECK FAIL $name: cannot write $summary"; exit 1; }
cat "$summary"
[ ${#misses[@]} = 0 ] || { echo "CHECK FAIL $name: $(tail -1 "$summary")"; exit 1; }
echo "CHECK PASS $name"
