#!/bin/bash
# usage: flow/variant.sh SETTINGS openroad [OPTION...] SCRIPT
# Runs the openroad command line with SCRIPT started by flow/variant.tcl, which reads SETTINGS after
# flow/settings.tcl.
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: flow/variant.sh SETTINGS openroad [OPTION...] SCRIPT" >&2; exit 2; }
settings=$1
shift
script=${!#}
[ -f "$settings" ] || { echo "variant: no settings file $settings" >&2; exit 2; }
[ -f "$script" ] || { echo "variant: no script $script" >&2; exit 2; }
FLOW_SETTINGS=$settings FLOW_SCRIPT=$script exec "${@:1:$#-1}" flow/variant.tcl
