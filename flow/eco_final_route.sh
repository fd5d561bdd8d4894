#!/bin/bash
# The last repair stage's route step, with the kept wires of untouched nets.
# A route that stops on a pin with no access point (DRT-1231) or on a kept
# wire that it cannot connect ("checkConnectivity break") starts again with
# the wires of each named pin's or net's net taken off as well. If it stopped
# in its third iteration or later, the next attempt routes only up to the
# iteration before the one that stopped and saves that database as a
# checkpoint, and the attempt after it routes on from the checkpoint, so
# that a stop late in the route does not cost the iterations before it. A
# stop that names nothing new fails the step.
set -o pipefail
out=$FLOW_BUILD/eco_final
attempts=${ECO_FINAL_ROUTE_ATTEMPTS:-10}
db=$out/repaired_shift.odb
checkpoint=0
rm -f "$out"/route_checkpoint_*.odb "$out"/route_strip_*.txt "$out"/route_[0-9]*.log
strip=$out/route_strip_0.txt
# A route can be resumed with the pins of an earlier stop (a file of names)
# and the iteration at which it stopped
if [ -n "$ECO_FINAL_ROUTE_SEED" ]; then
  cp "$ECO_FINAL_ROUTE_SEED" "$strip"
else
  : > "$strip"
fi
end=${ECO_FINAL_ROUTE_SEED_END:-}
for attempt in $(seq 1 "$attempts"); do
  log=$out/route_$attempt.log
  if [ -n "$end" ]; then
    result=$out/route_checkpoint_$((checkpoint + 1)).odb
  else
    result=$out/eco_final.odb
  fi
  rm -f "$result"
  ECO_FINAL_STEP=route ECO_FINAL_ROUTE_DB=$db ECO_FINAL_ROUTE_STRIP=$strip \
    ECO_FINAL_ROUTE_END_ITER=$end ECO_FINAL_ROUTE_OUT=$result \
    openroad -no_init -no_splash -exit flow/eco_final.tcl > "$log" 2>&1
  rc=$?
  cp "$log" "$out/route.log"
  grep -E "^eco_final:|DRT-0199|ERROR" "$log"
  if [ $rc -eq 0 ] && [ -s "$result" ]; then
    if [ -z "$end" ]; then
      exit 0
    fi
    checkpoint=$((checkpoint + 1))
    db=$result
    end=""
    strip=$out/route_strip_$checkpoint.txt
    : > "$strip"
    echo "eco_final: route attempt $attempt wrote checkpoint $checkpoint; the next attempt routes on from it"
    continue
  fi
  new=$( { grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}'
           grep -o 'checkConnectivity break, net [^ ]*' "$log" | awk '{print $NF}'; } | sort -u | grep -vxF -f "$strip")
  if [ -z "$new" ]; then
    echo "eco_final: route attempt $attempt failed (exit $rc) and named no new pin or net"
    exit 1
  fi
  echo "$new" >> "$strip"
  # The iteration that stopped, counted from 0. The router's last iteration
  # (-droute_end_iter) is counted from 0 too and is routed.
  stopped=$(( $(grep -c "optimization iteration" "$log") - 1 ))
  if [ "$stopped" -ge 2 ]; then
    end=$((stopped - 1))
  else
    end=""
  fi
  echo "eco_final: route attempt $attempt stopped in iteration $stopped on $(echo "$new" | wc -l) pins or nets; their wires come off in the next attempt${end:+, which routes iterations 0 to $end and writes a checkpoint}"
done
echo "eco_final: route failed after $attempts attempts"
exit 1
