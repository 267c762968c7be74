#!/bin/bash
# Route a repair step's changes, settle them on their own routes, and route once more
# Usage: flow/route_settle.sh STEP_VARIABLE command [argument ...]
# The step's script reads its step from STEP_VARIABLE: 'route' routes the
# repaired database (through flow/route_step.sh, which restarts a stopped
# router), 'settle' times the routed result on the kit's extraction and exits 10
# after it wrote a repaired database, or 0 when the routed result meets its
# constraints or needs no change. After a settle that changed the layout, the
# route step runs once more from that database (FLOW_ROUTE_INPUT=settle). Any
# other exit code fails.
#
# Settle rounds
# The nets that a settle round changes are routed again, and on run rel2's ECO
# that second route, untimed, left 243 pins over 1.0 ns at sign-off after one
# round had changed 645 cells (runs/rel2.rst). Each further round times the route
# of the round before and repairs what misses there. The rounds end at the first
# one whose routed result meets its constraints, or that needs no change; on run
# rel6's base two rounds left a last route at -0.091 ns at sign-off
# (runs/rel6.rst). When the last round changed the layout, the route of its
# changes is left to sign-off. FLOW_SETTLE_ROUNDS sets the most rounds (1 to 4).
set -u
if [ $# -lt 2 ]; then
    echo "route_settle: usage: route_settle.sh STEP_VARIABLE command [argument ...]" >&2
    exit 2
fi
rounds=${FLOW_SETTLE_ROUNDS:-4}
case "$rounds" in
    1|2|3|4) ;;
    *)
        echo "route_settle: FLOW_SETTLE_ROUNDS is '$rounds', expected 1 to 4" >&2
        exit 2
        ;;
esac
variable=$1
shift
here=$(dirname "$0")
env "$variable=route" FLOW_ROUTE_INPUT=step "$here/route_step.sh" "$@" || exit $?
for round in $(seq 1 "$rounds"); do
    env "$variable=settle" "$@"
    status=$?
    if [ $status -eq 0 ]; then
        echo "route_settle: round $round: the routed result needs no change"
        exit 0
    fi
    if [ $status -ne 10 ]; then
        echo "route_settle: round $round: settle step failed with code $status" >&2
        exit $status
    fi
    echo "route_settle: round $round: settle changed the layout, routing once more"
    env "$variable=route" FLOW_ROUTE_INPUT=settle "$here/route_step.sh" "$@" || exit $?
done
echo "route_settle: the route of round $rounds's changes is not timed here"
exit 0
