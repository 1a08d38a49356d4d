#!/usr/bin/env bash
# One pass of the ECO stage (the block's flow/scripts/eco.tcl), run as
#   eco_retry.sh OPENROAD-COMMAND... flow/scripts/eco.tcl
# with the block's environment (MIE_ECO_PASS, MIE_ECO_SOURCE, MIE_BUILD).
#
# On l4-route-2 the setup pass stopped in its first repair step with
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   'place7366/Y' and net 'net7338' ...: found route to 1 pins, expected 34
# The incremental global router could not build a route tree from that net's
# detailed wire, which carries none of the router's markers. With only that
# wire taken off the routed database the repair went through, and the ECO's
# router calls routed the net again with the repaired nets. So when a pass
# stops on RSZ-0074, the net that the message names loses its detailed wire
# in a copy of the pass's source database (eco_unwire.tcl), and the pass runs
# again from that copy, with the source's parasitics, at most four times.
# Any other failure ends the stage.
set -uo pipefail

script=${!#}
session=("${@:1:$#-1}")
pass=$MIE_ECO_PASS
eco_dir=${MIE_ECO_DIR:-$MIE_BUILD/eco}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
mkdir -p "$eco_dir"

for attempt in 0 1 2 3 4; do
    log=$eco_dir/${pass}_attempt_$attempt.log
    "${session[@]}" "$script" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [[ $status -eq 0 ]]; then
        exit 0
    fi
    net=$(sed -n "s/^\[ERROR RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '\([^']*\)'.*/\1/p" "$log" | head -1)
    if [[ -z $net ]]; then
        echo "eco_retry: $pass pass failed with status $status, not on RSZ-0074"
        exit "$status"
    fi
    if [[ $attempt -eq 4 ]]; then
        echo "eco_retry: $pass pass still stops on RSZ-0074 after four nets lost their wires"
        exit 1
    fi
    unwired=$eco_dir/${pass}_unwired_$attempt
    echo "eco_retry: $pass pass stopped on RSZ-0074 at net $net; its wire is taken off in $unwired.odb"
    MIE_UNWIRE_SOURCE=$MIE_ECO_SOURCE MIE_UNWIRE_NET=$net MIE_UNWIRE_OUT=$unwired \
        "${session[@]}" "$here/eco_unwire.tcl" > "$unwired.log" 2>&1 \
        || { tail -20 "$unwired.log"; echo "eco_retry: taking off the wire of $net failed"; exit 1; }
    grep "^eco_unwire:" "$unwired.log"
    cp "$MIE_ECO_SOURCE.spef" "$unwired.spef" || exit 1
    export MIE_ECO_SOURCE=$unwired
done
