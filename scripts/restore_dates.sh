#!/usr/bin/env bash
# Date unchanged sources back so that make keeps the build's stages
#
# A new checkout dates every file now, which makes ORFS redo every stage of a
# build folder that survived. Each level's flow records the commit that it ran
# from in build/flow/LEVEL/source_commit. A tracked file whose content is the
# same at every recorded commit is dated 2000-01-01, and every other file keeps
# the checkout's date, so only the stages whose inputs changed run again.
set -euo pipefail
cd "$(dirname "$0")/.."

stamps=(build/flow/*/source_commit)
if [ ! -e "${stamps[0]}" ]; then
    echo "Restore dates: no recorded commit under build/flow, nothing dated back"
    exit 0
fi

# Collect the files that differ from any recorded commit
changed=$(mktemp)
trap 'rm -f "$changed"' EXIT
for stamp in "${stamps[@]}"; do
    commit=$(cat "$stamp")
    if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
        echo "Restore dates: $stamp names $commit, which this checkout lacks; nothing dated back"
        exit 0
    fi
    git diff --name-only "$commit" -- . >> "$changed"
    git ls-files --others --exclude-standard >> "$changed"
done
sort -u -o "$changed" "$changed"

# Date the rest back
count=0
while IFS= read -r file; do
    if ! grep -qxF "$file" "$changed"; then
        touch -h -d 2000-01-01 "$file"
        count=$((count + 1))
    fi
done < <(git ls-files)
echo "Restore dates: $count files dated back, $(wc -l < "$changed") changed since ${stamps[*]}"
