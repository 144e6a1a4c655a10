#!/bin/sh
# usage: scripts/scan_shift.sh LEVEL [--break CHAIN]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=$1
shift || true
case $level in
  ssa_tile|ssa_merge|ssa_top) ;;
  *) echo "usage: scripts/scan_shift.sh ssa_tile|ssa_merge|ssa_top [--break CHAIN]"; exit 2 ;;
esac
cut=""
while [ $# -gt 0 ]; do
  case $1 in
    --break) cut=$2; shift 2 ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done

# relative paths, so that a copy of the project writes into its own build folder
build=${SCAN_BUILD:-build/own_checks/scan}
platform=$FLOW_HOME/platforms/asap7

# netlist and chain table of one level, from its latest database
netlist() {
  name=$1
  results=build/$name/results/asap7/$name/base
  odb=$results/6_final.odb
  if [ -f "build/$name/results/asap7/$name/eco/6_final.odb" ]; then
    odb=build/$name/results/asap7/$name/eco/6_final.odb
  elif [ ! -f "$odb" ]; then
    odb=$results/3_place.odb
  fi
  if [ ! -f "$odb" ]; then
    echo "SCAN SHIFT FAIL: $name has no placed database in $results"
    exit 1
  fi
  echo "$name: $odb"
  mkdir -p "$build/$name"
  if ! env OUTPUT="$build/$name" openroad -exit -no_init -threads 4 -db "$odb" tb/scan/scan_chains.tcl \
      > "$build/$name/chains.log" 2>&1; then
    tail -n 20 "$build/$name/chains.log"
    echo "SCAN SHIFT FAIL: tracing the chains of $name, see $build/$name/chains.log"
    exit 1
  fi
  grep -e 'SCAN ERROR' -e 'FLW-0990' -e '^off the chains' "$build/$name/chains.log" || true
}

partitions=""
netlists=""
faulty=""
if [ "$level" = ssa_top ]; then
  for name in ssa_tile ssa_merge; do
    netlist $name
    partitions="$partitions $name $build/$name/chains.txt"
    netlists="$netlists $build/$name/$name.v"
    if ! grep -q '^errors 0$' "$build/$name/chains.txt"; then
      faulty="$faulty $name"
    fi
  done
fi
export PARTITION_CHAINS="$partitions"
if [ -n "$cut" ]; then
  export BREAK_CHAIN=$cut
fi
netlist $level
unset BREAK_CHAIN
netlists="$netlists $build/$level/$level.v"
table=$build/$level/chains.txt

# cell models of every threshold voltage, renamed from the kit's RVT ones. the
# clock tree has no delay in this simulation, so each storage output gets 10 ps,
# or a flop behind a deeper branch takes the value that its neighbour has just
# launched. the gates that only feed timing-check conditions are dropped, which
# saves a quarter of the run time, and the primitives are declared once
cells=$build/cells.v
rm -f "$cells"
for flavor in R L SL; do
  for file in "$platform"/verilog/stdcell/asap7sc7p5t_*.v "$platform"/verilog/stdcell/empty.v; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
      -e '/\/\/ Additional timing gates/,/^\tspecify/{/^\t(and|or|not|buf) /d}' "$file" |
    if [ $flavor = R ]; then cat; else sed '/^primitive/,/^endprimitive/d'; fi >> "$cells"
  done
done
memories=$(ls tb/models/fake*.sv)

# chains on cfg_clk, and the longest chain
chains=$(grep -c -e '^chain ' -e '^broken ' "$table")
mask=$(awk '$1 == "chain" && $3 == "cfg_clk" { mask += 2 ^ $2 } END { printf "%d", mask }' "$table")
longest=$(awk '$1 == "chain" && $4 > longest { longest = $4 } END { print longest + 0 }' "$table")
cycles=$((longest + 128))

# Icarus ignores the models' path delays, and says so for the clock gates' edge-sensitive ones
log=$build/$level/compile.log
if ! iverilog -g2012 -o "$build/$level/scan_shift.vvp" -s scan_shift_tb \
    -Pscan_shift_tb.CHAINS=$chains -Pscan_shift_tb.CFG_CHAINS=$mask -Pscan_shift_tb.CYCLES=$cycles \
    tb/scan/scan_shift_tb.sv "$build/$level/scan_dut.sv" $netlists $memories "$cells" > "$log" 2>&1; then
  grep -i error "$log" | head -20
  echo "SCAN SHIFT FAIL: compile, see $log"
  exit 1
fi
unsupported=$(grep -i sorry "$log" | grep -v 'ifnone with an edge-sensitive path is not supported' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  echo "SCAN SHIFT FAIL: constructs that Icarus does not support, see $log"
  exit 1
fi

run=$build/$level/run.log
timeout 1200 vvp -n "$build/$level/scan_shift.vvp" > "$run" 2>&1 || true

# measured against the netlist
result=$build/$level/result.txt
awk -v table="$table" -v level="$level" '
  # chains 0 to 15 run through the tiles, four each, and 16 to 19 through the merge
  function partition(chain) {
    if (chain < 16) {
      return "u_tile" int(chain / 4) "/" chain % 4
    }
    if (chain < 20) {
      return "u_merge/" chain - 16
    }
    return "-"
  }

  BEGIN {
    while ((getline line < table) > 0) {
      split(line, field, " ")
      if (field[1] == "chain") {
        clock[field[2]] = field[3]
        flops[field[2]] = field[4]
        parity[field[2]] = field[5]
        if (level == "ssa_top" && field[7] != partition(field[2])) {
          printf "chain %s runs through %s, and must run through %s\n", field[2], field[7], partition(field[2])
          failed++
          names = names " " field[2]
        }
      } else if (field[1] == "broken") {
        clock[field[2]] = "-"
        flops[field[2]] = "broken"
        parity[field[2]] = "-"
      } else if (field[1] == "errors") {
        errors = field[2]
      }
    }
    printf "%-5s %-8s %7s %8s %7s %10s  %s\n", "chain", "clock", "flops", "shifted", "parity", "mismatches", "result"
  }
  $1 == "CHAIN" {
    chain = $2
    seen[chain] = 1
    result = "pass"
    if ($4 != flops[chain] || $6 != parity[chain] || $8 != 0) {
      result = "FAIL"
      failed++
      names = names " " chain
    }
    printf "%-5s %-8s %7s %8s %3s/%-3s %10s  %s\n", chain, clock[chain], flops[chain], $4, parity[chain], $6, $8, result
  }
  $0 == "SCAN SHIFT DONE" || $0 == "SCAN SHIFT MISMATCH" { finished = 1 }
  END {
    for (chain in flops) {
      if (!(chain in seen)) {
        printf "chain %s was not simulated\n", chain
        failed++
      }
    }
    if (!finished) {
      print "the simulation did not finish"
      failed++
    }
    if (errors > 0) {
      printf "%d errors in the netlist chains\n", errors
      failed++
    }
    if (names != "") {
      printf "failing chains:%s\n", names
    }
    exit failed > 0
  }
' "$run" > "$result" && status=0 || status=1
cat "$result"
grep '^shifted' "$run" || true
if [ -n "$faulty" ]; then
  echo "chain errors in the partitions:$faulty"
  status=1
fi
if [ $status -ne 0 ]; then
  failing=$(sed -n 's/^failing chains: *//p' "$result")
  echo "SCAN SHIFT FAIL: $level${failing:+, chains $failing}, see $run"
  exit 1
fi
echo "SCAN SHIFT PASS: $level"
