#!/bin/bash
# Released level into the build
#
#   restore.sh LEVEL VERSION
#
# Puts every file of the committed manifest back at its path under build/:
# views and reports from the checkout, the rest from the release store. Each
# must have the manifest's MD5 sum. RESTORE_FROM names another package
# folder, such as the one that make signoff has just written.

set -u
level=$1
version=$2
store=${RELEASE_STORE:?RELEASE_STORE names the release store}
committed=${RESTORE_FROM:-release/$level/$version}
manifest=${RESTORE_MANIFEST:-$committed/MANIFEST.tsv}
stored=$store/$level/$version

fail() {
    echo "restore: FAIL $*"
    exit 1
}

[ -s "$manifest" ] || fail "missing $manifest"
[ -d "$stored" ] || fail "no release store $stored (make signoff-partition writes it)"

# Check every file before any is copied
listed=$(grep -v '^#' "$manifest" | awk -F'\t' '$1 != "path"')
sources=()
paths=()
problems=""
while IFS=$'\t' read -r path where name bytes md5 content target commit; do
    case $where in
        package | report) source=$committed/$name ;;
        store) source=$stored/$path ;;
        *) fail "unparsed line for '$path' in $manifest" ;;
    esac
    if [ ! -s "$source" ]; then
        problems="$problems; missing $source"
        continue
    fi
    sum=$(md5sum < "$source" | cut -d' ' -f1)
    if [ "$sum" != "$md5" ]; then
        problems="$problems; $source has MD5 $sum, the manifest $md5"
        continue
    fi
    echo "restore: $source ($where, $md5)"
    sources+=("$source")
    paths+=("$path")
done <<< "$listed"
[ -z "$problems" ] || fail "${problems#; }"
[ ${#paths[@]} -gt 0 ] || fail "no files listed in $manifest"

# Copy them into the build
for index in "${!paths[@]}"; do
    mkdir -p "$(dirname "${paths[$index]}")"
    cp "${sources[$index]}" "${paths[$index]}" || fail "could not copy ${sources[$index]}"
done
echo "restore: PASS $level $version, ${#paths[@]} files"
