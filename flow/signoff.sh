#!/usr/bin/env bash
# make signoff: rebuild scrx to GDS, repair its last misses by ECO, sign it off, run the Vt recovery ECO on the
# closed database and sign that off beside it, then run the project's own checks. Each stage prints its verdict
# and time; the exit status is non-zero when any stage or check misses.
#
# SIGNOFF_STAGES selects stages (default: all): flow eco signoff vt signoff_eco own
set -u
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-12}"
STAGES="${SIGNOFF_STAGES:-flow eco signoff vt signoff_eco own}"
LOG=build/signoff_run
mkdir -p "$LOG"
TIMES="$LOG/times.txt"
: > "$TIMES"
failures=0

want() {
    case " $STAGES " in *" $1 "*) return 0 ;; esac
    return 1
}

# Run one stage, log it, record its time and verdict
stage() {
    local name="$1"
    shift
    local start end rc
    start=$(date +%s)
    "$@" > "$LOG/$name.log" 2>&1
    rc=$?
    end=$(date +%s)
    if [ "$rc" -eq 0 ]; then
        verdict=PASS
    else
        verdict=FAIL
        failures=$((failures + 1))
    fi
    printf "%-5s %-22s %6d s  (%s)\n" "$verdict" "$name" "$((end - start))" "$LOG/$name.log" | tee -a "$TIMES"
    return "$rc"
}

# Sign-off's own verdict line
verdict_of() {
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$1" | tail -n 1
}

if want flow; then
    stage flow make --no-print-directory gds NUM_CORES="$NUM_CORES" || exit 1
fi
# The ECO trims the clock and routes every net again (ECO_ROUTE=full); should its session stop, it runs again without the trim
if want eco; then
    if ! stage eco make --no-print-directory eco ECO_FROM=build/flow ECO_BUILD=build/flow_eco NUM_CORES="$NUM_CORES"; then
        failures=$((failures - 1))
        echo "The ECO stopped: running it again with ECO_ROUTE=full and no clock trim" | tee -a "$TIMES"
        stage eco_full make --no-print-directory eco ECO_FROM=build/flow ECO_BUILD=build/flow_eco ECO_CLOCK_TRIM=0 \
            NUM_CORES="$NUM_CORES" ECO_ROUTE=full || exit 1
    fi
fi

# The closed database's sign-off runs beside the Vt ECO and its sign-off
pids=()
if want signoff; then
    stage signoff_scrx signoff run signoff/scrx.toml -D run=flow_eco -j 4 &
    pids+=($!)
fi
if want vt; then
    stage vt_eco make --no-print-directory vt_eco VT_FROM=build/flow_eco VT_BUILD=build/flow_vt NUM_CORES=4
    vt_status=$?
    if want signoff_eco && [ "$vt_status" -eq 0 ]; then
        stage signoff_scrx_eco signoff run signoff/scrx_eco.toml -D start=flow_eco -D run=flow_vt -j 4
    fi
fi
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
# A background stage's failure is counted from its log
for name in signoff_scrx signoff_scrx_eco; do
    if [ -f "$LOG/$name.log" ]; then
        echo "$name: $(verdict_of "$LOG/$name.log")"
        verdict_of "$LOG/$name.log" | grep -q "SIGNOFF PASS" || failures=$((failures + 1))
    fi
done

if want own; then
    CLOSED="$PWD/build/flow_eco/results/asap7/scrx/base/6_final.odb"
    VT="$PWD/build/flow_vt/results/asap7/scrx/base/6_final.odb"
    stage floorplan make --no-print-directory check_floorplan CHECK_DB="$CLOSED"
    stage vt_closed make --no-print-directory vt_report VT_DB="$CLOSED" VT_MAX_SLVT=25
    stage vt_eco_shares make --no-print-directory vt_report VT_DB="$VT" VT_MAX_SLVT=25 VT_MIN_RVT=35
    stage skew make --no-print-directory skew_report SKEW_DB="$CLOSED"
    stage scan_shift make --no-print-directory scan_sim SCAN_DB="$CLOSED"
    stage scan_shift_eco make --no-print-directory scan_sim SCAN_DB="$VT" SCAN_OUT=build/flow_vt
    stage latency make --no-print-directory latency
    stage clock_gates make --no-print-directory clock_gates
    stage four_state_reset make --no-print-directory xcheck
fi

echo "Stage times and verdicts: $TIMES"
if [ "$failures" -ne 0 ]; then
    echo "make signoff: $failures stage(s) or check(s) missed"
    exit 1
fi
echo "make signoff: every stage and check passed"
