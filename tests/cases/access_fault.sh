#!/bin/sh
# A stand-in for an ECO step under flow/access_retry.sh: it stops as the detailed router does on a
# pin without an access point, until that pin's net is named in RIP_PINS. With ALWAYS=1 it stops
# on the same pin every time, and the wrapper must give up.
case " ${RIP_PINS:-} " in
    *" u_fault/A "*) [ "${ALWAYS:-0}" = 1 ] || { echo "routed"; exit 0; } ;;
esac
echo "[ERROR DRT-1231] Pin u_fault/A does not have access point"
echo "Error: access_fault.sh, 1 DRT-1231"
exit 1
