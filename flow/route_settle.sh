#!/bin/bash
# Route a repair step's changes, settle them on their own routes, and route once more
# Usage: flow/route_settle.sh STEP_VARIABLE command [argument ...]
# The step's script reads its step from STEP_VARIABLE: 'route' routes the
# repaired database (through flow/route_step.sh, which restarts a stopped
# router), 'settle' times the routed result on the kit's extraction and exits 10
# after it wrote a repaired database, or 0 when nothing needs a change. After a
# settle that changed the layout, the route step runs once more from that
# database (FLOW_ROUTE_INPUT=settle). There is one settle round: its own routes
# are left to sign-off. Any other exit code fails.
set -u
if [ $# -lt 2 ]; then
    echo "route_settle: usage: route_settle.sh STEP_VARIABLE command [argument ...]" >&2
    exit 2
fi
variable=$1
shift
here=$(dirname "$0")
env "$variable=route" FLOW_ROUTE_INPUT=step "$here/route_step.sh" "$@" || exit $?
env "$variable=settle" "$@"
status=$?
if [ $status -eq 0 ]; then
    echo "route_settle: the routed result needs no change"
    exit 0
fi
if [ $status -ne 10 ]; then
    echo "route_settle: settle step failed with code $status" >&2
    exit $status
fi
echo "route_settle: settle changed the layout, routing once more"
env "$variable=route" FLOW_ROUTE_INPUT=settle "$here/route_step.sh" "$@"
