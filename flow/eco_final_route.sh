#!/bin/bash
# The last repair stage's route step, with the kept wires of untouched nets.
# A route that stops on a pin with no access point (DRT-1231) or on a kept
# wire that it cannot connect ("checkConnectivity break") is started again
# from the shift step's database, with the wires of each named pin's or net's
# net taken off as well. A stop that names nothing new fails the step.
set -o pipefail
out=$FLOW_BUILD/eco_final
strip=$out/route_strip.txt
attempts=${ECO_FINAL_ROUTE_ATTEMPTS:-6}
: > "$strip"
for attempt in $(seq 1 "$attempts"); do
  log=$out/route_$attempt.log
  ECO_FINAL_STEP=route openroad -no_init -no_splash -exit flow/eco_final.tcl > "$log" 2>&1
  rc=$?
  cp "$log" "$out/route.log"
  grep -E "^eco_final:|DRT-0199|ERROR" "$log"
  if [ $rc -eq 0 ] && [ -s "$out/eco_final.odb" ]; then
    exit 0
  fi
  new=$( { grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}'
           grep -o 'checkConnectivity break, net [^ ]*' "$log" | awk '{print $NF}'; } | sort -u | grep -vxF -f "$strip")
  if [ -z "$new" ]; then
    echo "eco_final: route attempt $attempt failed (exit $rc) and named no new pin or net"
    exit 1
  fi
  echo "$new" >> "$strip"
  echo "eco_final: route attempt $attempt stopped on $(echo "$new" | wc -l) pins or nets; their wires come off in the next attempt"
done
echo "eco_final: route failed after $attempts attempts"
exit 1
