#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Rewrites a stage's input hash only when it changes
# ============================================================================

# stamp.sh STAMP [WORD ...] -- FILE ...
# The hash covers the words (command lines, settings) and the content of the
# files, so make reruns a stage when what it reads changes, not its dates.
set -euo pipefail

stamp=$1
shift
words=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    words+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    [[ -f $file ]] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

{
    printf '%s\n' "${words[@]}"
    for file in "$@"; do
        printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
