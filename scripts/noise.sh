#!/usr/bin/env bash
# ===========================================================================
#  noise.sh                 reroute and extraction of a start, no edits
# ===========================================================================
set -euo pipefail

variant=${1:?usage: noise.sh small|full}
exec "$(dirname "$0")/stock_eco.sh" "$variant" noise
