#!/bin/bash
# Release package of a level
#
#   pack.sh LEVEL VERSION
#
# Copies what release/LEVEL/VERSION/contents.txt lists from the build: views
# and reports to build/release/LEVEL/VERSION (to be committed), databases,
# netlists, GDS and parasitics to the release store outside the checkout.
# Writes the manifest, and holds it to the committed one, so that a build
# that drifts from the released package fails. The store is replaced only
# when the build matches.

set -u
level=$1
version=$2
store=${RELEASE_STORE:?RELEASE_STORE names the release store}
committed=release/$level/$version
contents=$committed/contents.txt
out=build/release/$level/$version
stored=$store/$level/$version
first=${PACK_FIRST:-0}

fail() {
    echo "pack: FAIL $*"
    exit 1
}

[ -s "$contents" ] || fail "missing $contents"
command -v python3 > /dev/null || fail "python3 is not on PATH"

# Check the inputs
missing=""
while read -r path where target name; do
    [ -s "$path" ] || missing="$missing $path"
done < <(grep -v '^#' "$contents" | grep -v '^ *$')
[ -z "$missing" ] || fail "missing in the build:$missing"

# Start afresh
rm -rf "$out" "$stored.new"
mkdir -p "$out" "$stored.new" || fail "could not make $out and $stored.new"
commit=$(git rev-parse --short=12 HEAD 2> /dev/null) || fail "not a git checkout"
[ -z "$(git status --porcelain --untracked-files=no 2> /dev/null)" ] || commit="$commit+"

# Copy and list each file
manifest=$out/MANIFEST.tsv
{
    echo "# Release $version of $level, written by scripts/release/pack.sh (make release-${level#ebc_})"
    echo "# where: package (committed beside this file as name), store (in the release store"
    echo "# under LEVEL/VERSION/path), report (committed as name). content_md5 leaves out the"
    echo "# GDS headers' times and the SPEF date line."
    printf "path\twhere\tname\tbytes\tmd5\tcontent_md5\ttarget\tcommit\n"
} > $manifest
while read -r path where target name; do
    echo "pack: $path ($where)"
    case $where in
        package | report) cp "$path" "$out/$name" || fail "could not copy $path" ;;
        store)
            mkdir -p "$stored.new/$(dirname "$path")"
            cp "$path" "$stored.new/$path" || fail "could not copy $path to the store"
            ;;
        *) fail "unknown place '$where' for $path in $contents" ;;
    esac
    bytes=$(stat -c %s "$path")
    md5=$(md5sum < "$path" | cut -d' ' -f1)
    content=$(python3 scripts/release/digest.py "$path" | cut -d' ' -f1)
    [ -n "$content" ] || fail "no content digest for $path"
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$path" "$where" "$name" "$bytes" "$md5" "$content" "$target" "$commit" >> $manifest
done < <(grep -v '^#' "$contents" | grep -v '^ *$')

# Hold the build to the committed package
if [ -s "$committed/MANIFEST.tsv" ]; then
    scripts/release/compare.sh "$committed/MANIFEST.tsv" $manifest || {
        echo "pack: the store is left as it was; this build's copy is in $stored.new"
        fail "the build differs from the committed package of $level $version"
    }
elif [ "$first" = 1 ]; then
    echo "pack: no committed manifest, so this is the package's first build"
else
    fail "no committed manifest $committed/MANIFEST.tsv to compare with (PACK_FIRST=1 writes the first)"
fi

# Replace the store
rm -rf "$stored"
mv "$stored.new" "$stored" || fail "could not move the store into place"
cp $manifest "$stored/MANIFEST.tsv"
size=$(du -sm "$stored" | cut -f1)
packed=$(tar -C "$out" -czf - . | wc -c)
echo "pack: store $stored, $size MB; committed files $out, $((packed / 1024)) kB packed"
echo "pack: PASS $level $version"
