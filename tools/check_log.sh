#!/bin/sh
# ============================================================================
# check_log.sh
# Fail on layout log messages that CI must not pass
# ============================================================================

set -eu
log=$1

if [ ! -s "$log" ]; then
    echo "check_log.sh: no log $log" >&2
    exit 1
fi

# Objects that a constraint names and the design lacks
unmatched=$(grep -E "STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367)|not found" "$log" || true)

# Instances whose supply pins have no net
supply=$(grep -E "PDN-0232|PDN-0110|PSM-0069|unconnected (power|ground|supply)" "$log" || true)

status=0
if [ -n "$unmatched" ]; then
    echo "$log: constraint objects not found:" >&2
    echo "$unmatched" | head -20 >&2
    status=1
fi
if [ -n "$supply" ]; then
    echo "$log: unconnected supplies:" >&2
    echo "$supply" | head -20 >&2
    status=1
fi
exit $status
