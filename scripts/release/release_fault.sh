#!/bin/bash
# Release checks on damaged manifests

set -u
level=$1
version=$2
package=${RELEASE_PACKAGE:-release/$level/$version}
manifest=$package/MANIFEST.tsv
work=build/checks/faults/release_$level
[ -s "$manifest" ] || { echo "release_fault: FAIL missing $manifest"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Change the content digest of the first stored file
awk -F'\t' -v OFS='\t' '!done && $2 == "store" { $6 = "0" substr($6, 2); done = 1 } { print }' "$manifest" \
    > "$work/drifted.tsv"
cmp -s "$manifest" "$work/drifted.tsv" && { echo "release_fault: FAIL no stored file to change"; exit 1; }
scripts/checks/expect_fail.sh compare "differs: " \
    scripts/release/compare.sh "$manifest" "$work/drifted.tsv" || exit 1

# Change the MD5 sum of the last view
awk -F'\t' -v OFS='\t' '{ line[NR] = $0; if ($2 == "package") last = NR }
    END { for (n = 1; n <= NR; n++) { if (n == last) { split(line[n], field, "\t"); field[5] = "0" substr(field[5], 2)
          line[n] = field[1]; for (f = 2; f <= 8; f++) line[n] = line[n] "\t" field[f] } print line[n] } }' \
    "$manifest" > "$work/damaged.tsv"
cmp -s "$manifest" "$work/damaged.tsv" && { echo "release_fault: FAIL no view to change"; exit 1; }
scripts/checks/expect_fail.sh restore "has MD5" \
    env RESTORE_FROM="$package" RESTORE_MANIFEST="$work/damaged.tsv" scripts/release/restore.sh "$level" "$version" || exit 1
echo "release_fault: PASS"
