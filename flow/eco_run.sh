#!/bin/sh
# ==============================================================================
# eco_run.sh  Repair stage, with passes routed in a session of their own
# ==============================================================================
# flow/eco.tcl ends its session with a marker (pass and pin) where a pass's
# detailed route stopped on a pin without access point. flow/eco_reroute.tcl
# then routes that pass with the nets of the pin's cell unrouted, naming
# each further such pin for its next try, and eco.tcl resumes with the next
# pass. Each step runs on $THREADS threads; PNR_DIR is the stage's folder.
set -e
: "${PNR_DIR:?PNR_DIR is not set}"
: "${THREADS:?THREADS is not set}"
marker="$PNR_DIR/5_3_eco.resume"
rm -f "$marker" "$PNR_DIR/5_3_eco.odb" "$PNR_DIR/5_3_eco.reroute_pin"
ECO_REROUTE_OUTSIDE=1 openroad -exit -no_init -threads "$THREADS" flow/eco.tcl
rounds=0
while [ -f "$marker" ]; do
    read -r pass pins < "$marker"
    rm -f "$marker"
    rounds=$((rounds + 1))
    if [ "$rounds" -gt 6 ]; then
        echo "eco_run: more than 6 passes routed in a session of their own"
        exit 1
    fi
    tries=0
    while :; do
        tries=$((tries + 1))
        status=0
        ECO_REROUTE_PASS="$pass" ECO_REROUTE_PINS="$pins" \
            openroad -exit -no_init -threads "$THREADS" flow/eco_reroute.tcl || status=$?
        [ "$status" -eq 0 ] && break
        if [ "$status" -ne 3 ] || [ "$tries" -ge 4 ]; then
            echo "eco_run: pass $pass not routed in a session of its own (exit $status, try $tries)"
            exit 1
        fi
        pins="$pins $(cat "$PNR_DIR/5_3_eco.reroute_pin")"
        rm -f "$PNR_DIR/5_3_eco.reroute_pin"
    done
    ECO_REROUTE_OUTSIDE=1 ECO_RESUME_PASS="$pass" openroad -exit -no_init -threads "$THREADS" flow/eco.tcl
done
test -f "$PNR_DIR/5_3_eco.odb" || { echo "eco_run: no 5_3_eco.odb"; exit 1; }
