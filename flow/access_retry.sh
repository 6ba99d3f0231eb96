#!/bin/sh
# usage: flow/access_retry.sh LOG command...
# Runs an ECO step (flow/eco_hold.tcl or flow/change.tcl under openroad) with its output appended
# to LOG. Where detailed routing stops on a pin without an access point (DRT-1231), the step runs
# again from its input database with that pin's net ripped up as well (RIP_PINS, read by
# flow/access_rip.tcl), at most five times in all. Both release 1.5 builds met two such pins and
# routed on the third try. Any other failure, or a pin named twice, ends
# it with the step's status.
set -u
log=$1
shift
# each decision goes to the log and to standard error
say() { echo "access_retry: $1" | tee -a "$log" >&2; }
RIP_PINS=""
export RIP_PINS
try=1
while :; do
    start=0; [ -f "$log" ] && start=$(wc -c < "$log")
    "$@" >> "$log" 2>&1 && exit 0
    status=$?
    pin=$(tail -c +$((start + 1)) "$log" | sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' | head -n 1)
    if [ -z "$pin" ]; then exit $status; fi
    case " $RIP_PINS " in *" $pin "*) say "$pin named again after its net was ripped up"; exit $status;; esac
    if [ $try -ge 5 ]; then say "DRT-1231 on $pin after $try tries"; exit $status; fi
    RIP_PINS="${RIP_PINS:+$RIP_PINS }$pin"
    try=$((try + 1))
    say "DRT-1231 on $pin; try $try with the nets of $RIP_PINS ripped up"
done
