#!/usr/bin/env bash
# ============================================================================
# installed.sh
# Stops when a flow tool is missing
# ============================================================================

for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" > /dev/null || { echo "CI: $tool is not installed" >&2; exit 1; }
done
