#!/bin/bash
# Content stamp for a flow stage
set -euo pipefail

# Hash the inputs and replace the stamp only when they changed, so that make reruns
# a stage for new content and never for a new date alone. An input written as
# FILE@First@Second counts only the sections of FILE whose title starts with those words.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    if [[ $input == *@* ]]; then
        file=${input%%@*}
        sections=" ${input#*@} "
        sections=${sections//@/ }
        [ -r "$file" ] || { echo "stamp: cannot read $file" >&2; exit 1; }
        hash=$(awk -v wanted="$sections" '
            /^# / && (previous == "" || NR == 1) { keep = index(wanted, " " $2 " ") > 0 }
            keep { print }
            { previous = $0 }' "$file" | sha256sum | cut -d' ' -f1)
        echo "$hash  $input"
    else
        sha256sum "$input"
    fi
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
