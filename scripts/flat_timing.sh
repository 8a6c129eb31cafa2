#!/usr/bin/env bash
# Flat timing runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-engine}
# Revision r1 reads the first revision's sign-off configurations and mode func; r2 reads the
# second revision's, whose functional mode is func_r2
revision=${FLAT_REVISION:-r1}
case $revision in
  r1) suffix= ; functional=func ;;
  r2) suffix=_r2 ; functional=func_r2 ;;
  *) echo "flat-timing: FAIL, unknown revision $revision (r1 or r2)"; exit 1 ;;
esac
work=${FLAT_WORK:-$root/build/checks_scan/flat_timing$suffix}
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${FLAT_THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat-timing: FAIL, $*"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
test -f "$kit_lib/fakeregfile_128x64.lib" || fail "no register file Liberty in $kit_lib"

# Take a level's netlist and parasitics from the database in its sign-off configuration, or
# from the stock flow's final result while that database is being rebuilt
final_base() {
  local configured
  configured=$(python3 - "$root/signoff/$1$suffix.toml" << 'PY'
import string, sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
files = config.get("files", {})
if "odb" not in files:
    sys.exit(f"{sys.argv[1]} names no database under [files]")
# Entries of [vars] stand in the paths as ${NAME}; an unknown name stops the check
odb = string.Template(files["odb"]).substitute(config.get("vars", {}))
print(odb.removesuffix(".odb"))
PY
  ) || return 1
  local stock=build/$1/results/asap7/$1/base/6_final
  if [ -z "$suffix" ] && [ ! -f "$root/$configured.v" ] && [ -f "$root/$stock.v" ]; then
    echo "flat-timing: note: $configured.v does not exist, so $stock.v is used" >&2
    configured=$stock
  fi
  echo "$root/$configured"
}

slice_base=$(final_base transit_slice) || fail "no slice database configured"
slice_netlist=${FLAT_SLICE_NETLIST:-$slice_base.v}
slice_spef=${FLAT_SLICE_SPEF:-$slice_base.spef}
test -f "$slice_netlist" || fail "slice netlist $slice_netlist does not exist"
test -f "$slice_spef" || fail "slice parasitics $slice_spef do not exist"
echo "flat-timing: slice $slice_netlist"
echo "flat-timing: slice parasitics $slice_spef"

case $level in
  engine)
    engine_base=$(final_base transit_engine) || fail "no top database configured"
    engine_netlist=${FLAT_ENGINE_NETLIST:-$engine_base.v}
    engine_spef=${FLAT_ENGINE_SPEF:-$engine_base.spef}
    test -f "$engine_netlist" || fail "top netlist $engine_netlist does not exist"
    test -f "$engine_spef" || fail "top parasitics $engine_spef do not exist"
    echo "flat-timing: top $engine_netlist"
    echo "flat-timing: top parasitics $engine_spef"
    top=transit_engine
    netlists="$engine_netlist $slice_netlist"
    spef=". $engine_spef"
    for slice in 0 1 2 3 4 5 6 7; do
      spef="$spef u_slice$slice $slice_spef"
    done
    ;;
  slice)
    top=transit_slice
    netlists=$slice_netlist
    spef=". $slice_spef"
    ;;
  *)
    fail "unknown level $level (engine or slice)"
    ;;
esac

# Copy the SEQ Liberty without the condition on the clock gates' falling arc
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, so in shift every
# register behind a clock gate would go untimed.
mkdir -p "$work/liberty"
for lib in "$kit_lib"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,FF}_nldm_220123.lib; do
  copy=$work/liberty/$(basename "$lib")
  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$lib" > "$copy"
  removed=$(( $(wc -l < "$lib") - $(wc -l < "$copy") ))
  test $removed -gt 0 || fail "no clock-gate arc condition found in $(basename "$lib")"
done
echo "flat-timing: clock-gate arc conditions removed in $work/liberty"

# Propagate the clocks, or keep them ideal on a netlist from before the clock tree
clocks=${FLAT_CLOCKS:-propagated}
case $clocks in
  propagated) ;;
  ideal) echo "flat-timing: note: clocks are ideal" ;;
  *) fail "unknown clock timing $clocks (propagated or ideal)" ;;
esac

# Run one session for each mode and corner
summary=()
failures=()
for mode in $functional shift; do
  case $mode in
    func) sdc=$root/constraints/$top.sdc ;;
    func_r2) sdc=$root/constraints/${top}_r2.sdc ;;
    shift) sdc=$root/constraints/${top}_shift.sdc ;;
  esac
  if [ "$mode" != shift ] && [ -n "${FLAT_FUNCTIONAL_SDC:-}" ]; then
    sdc=$FLAT_FUNCTIONAL_SDC
    echo "flat-timing: note: $mode reads $sdc in place of the mode's own constraints"
  fi
  test -f "$sdc" || fail "constraints $sdc do not exist"
  for corner in SS FF; do
    reports=$work/$top/$mode/$corner
    mkdir -p "$reports"
    echo "flat-timing: $top $mode at $corner, log in $reports/sta.log"
    set +e
    FLAT_TOP=$top FLAT_CLOCKS=$clocks FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports FLAT_SDC=$sdc \
      FLAT_NETLISTS=$netlists FLAT_SPEF=$spef FLAT_SEQ_LIB=$work/liberty \
      timeout 1800 sta -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" 2>&1 |
      tee "$reports/sta.log" | grep --line-buffered -E "^flat-timing:|^  "
    session=${PIPESTATUS[0]}
    set -e
    line=$(grep "^flat-timing: $top $mode $corner: setup" "$reports/sta.log" || true)

    # Show the session's own warnings, leaving out the kit Liberty's many timing groups on outputs
    warnings=$(grep -E "^Warning" "$reports/sta.log" | grep -v -c "^Warning 1212" || true)
    if [ "$warnings" -gt 0 ]; then
      echo "flat-timing: $warnings warnings in $mode $corner, such as:"
      grep -E "^Warning" "$reports/sta.log" | grep -v "^Warning 1212" | head -5
    fi
    if [ $session -ne 0 ] || [ -z "$line" ] || grep -q -E "^Error" "$reports/sta.log"; then
      grep -E "^Error" "$reports/sta.log" | head -10 || true
      echo "flat-timing: FAIL, session $mode $corner (exit status $session)"
      failures+=("session $top $mode $corner (exit status $session)")
      summary+=("flat-timing: $top $mode $corner: FAIL")
      continue
    fi
    summary+=("$line")

    # Judge the slack of the summary line
    # A side with no timed path reads "none" and fails here as an unparsed line.
    pattern="^flat-timing: $top $mode $corner: setup (-?[0-9]+\.[0-9]) ps \(TNS -?[0-9]+\.[0-9] ps\), hold (-?[0-9]+\.[0-9]) ps \(TNS -?[0-9]+\.[0-9] ps\)"
    if [ "$(wc -l <<< "$line")" -ne 1 ] || [[ ! $line =~ $pattern ]]; then
      echo "flat-timing: FAIL, $top $mode $corner summary line not parsed: $line"
      failures+=("$top $mode $corner summary line not parsed")
      continue
    fi
    setup=${BASH_REMATCH[1]}
    hold=${BASH_REMATCH[2]}
    for side in setup hold; do
      slack=${!side}
      if [[ $slack == -* ]]; then
        echo "flat-timing: FAIL, $top $mode $corner $side $slack ps"
        failures+=("$top $mode $corner $side $slack ps")
      fi
    done
  done
done

echo "flat-timing: summary"
printf '%s\n' "${summary[@]}"
if [ ${#failures[@]} -ne 0 ]; then
  printf 'flat-timing: FAIL, %s\n' "${failures[@]}"
  exit 1
fi
if [ "$clocks" = ideal ]; then
  echo "flat-timing: PASS, every mode and corner of $top ($revision) met setup and hold with ideal clocks"
  exit 0
fi
echo "flat-timing: PASS, every mode and corner of $top ($revision) met setup and hold"
