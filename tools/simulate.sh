#!/bin/bash
# Simulator call of the netlist checks

set -u

usage() {
    echo "usage: simulate.sh four-state --files LIST --top MODULE [--seed N] [+PLUSARG ...]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
mode=$1
shift
files=""
top=""
seed=1
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --files) files=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) echo "simulate.sh: unknown argument $1" >&2; usage ;;
    esac
done
[ -n "$files" ] && [ -n "$top" ] || usage
[ -f "$files" ] || { echo "simulate.sh: no file list $files" >&2; exit 2; }
command -v poppy >/dev/null || { echo "simulate.sh: the simulator is not installed" >&2; exit 2; }

# Run in four states from X, with the cells' specify blocks off
# The cell models carry zero delays only, so the specify blocks add nothing but the checks' notifiers.
case $mode in
    four-state)
        echo "simulator: $(poppy --version)"
        exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 4 "${plusargs[@]}"
        ;;
    *)
        usage
        ;;
esac
