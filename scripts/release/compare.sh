#!/bin/bash
# Release manifest against a rebuild
#
#   compare.sh COMMITTED NEW
#
# Every file must be listed in both, in the same place, with the same content
# digest. A run's reports differ from run to run, so only their presence is
# compared.

set -u
committed=$1
new=$2

for file in "$committed" "$new"; do
    [ -s "$file" ] || { echo "compare: FAIL missing manifest $file"; exit 1; }
    head -5 "$file" | grep -q $'^path\twhere\tname\tbytes\tmd5\tcontent_md5' ||
        { echo "compare: FAIL no header line in $file"; exit 1; }
done

problems=$(awk -F'\t' '
    FNR == 1 { side++ }
    /^#/ || $1 == "path" { next }
    NF != 8 { printf "unparsed line %d of %s\n", FNR, FILENAME; next }
    side == 1 { where[$1] = $2; content[$1] = $6; next }
    {
        seen[$1] = 1
        if (!($1 in where)) { print "not in the committed package: " $1; next }
        if (where[$1] != $2) { print "placed as " $2 ", committed as " where[$1] ": " $1; next }
        if ($2 != "report" && content[$1] != $6) print "differs: " $1 " (" $6 ", committed " content[$1] ")"
        else print "match: " $1
    }
    END { for (path in where) if (!(path in seen)) print "missing from the build: " path }' "$committed" "$new")
echo "$problems"
matched=$(echo "$problems" | grep -c '^match: ')
others=$(echo "$problems" | grep -v '^match: ' | grep -c .)
if [ "$others" -gt 0 ] || [ "$matched" = 0 ]; then
    echo "compare: FAIL $others problems, first: $(echo "$problems" | grep -v '^match: ' | head -1)"
    exit 1
fi
echo "compare: PASS $matched files match"
