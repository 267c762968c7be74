#!/bin/bash
# Run a route step, starting it again in a new session while the router stops
# Usage: flow/route_step.sh command [argument ...]
# The step exits with code 75 after it freed the nets of pins without an access
# point and wrote its database for the next attempt (route_in_detail in
# flow/routed_repair.tcl). Any other code ends the loop and is returned. Ten
# attempts that all stop fail.
set -u
if [ $# -eq 0 ]; then
    echo "route_step: no command given" >&2
    exit 2
fi
for attempt in 1 2 3 4 5 6 7 8 9 10; do
    FLOW_ROUTE_ATTEMPT=$attempt "$@"
    status=$?
    if [ $status -ne 75 ]; then
        exit $status
    fi
    echo "route_step: attempt $attempt stopped on pins without access point, starting attempt $((attempt + 1))"
done
echo "route_step: ten attempts stopped on pins without access point" >&2
exit 1
