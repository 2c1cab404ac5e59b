#!/usr/bin/env bash
# ECO revision RTL

set -euo pipefail

usage() {
  cat <<'EOF'
usage: eco/apply.sh REVISION DEST
  REVISION is base, eco1 or eco2. The script copies rtl/ to DEST/rtl and applies the revision's patches
  in order (eco2 takes eco1.patch, then eco2.patch). A patch must apply exactly, without fuzz or offset
  guesses, or the script stops and DEST/rtl is left as it was. ECO_PATCHES names another folder of patches.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)

[[ $# == 2 ]] || { usage; exit 2; }
revision=$1
dest=$2
patch_dir=${ECO_PATCHES:-$root/eco}

# Choose the patches of the revision
case $revision in
  base) patches=() ;;
  eco1) patches=(eco1.patch) ;;
  eco2) patches=(eco1.patch eco2.patch) ;;
  *) usage; exit 2 ;;
esac

command -v patch > /dev/null || { echo "apply: patch is not installed"; exit 1; }
[[ -d $root/rtl ]] || { echo "apply: $root/rtl is missing"; exit 1; }
mkdir -p "$dest"
dest=$(cd "$dest" && pwd)
[[ $dest != "$root" ]] || { echo "apply: DEST must not be the project root"; exit 1; }

# Build the copy beside the destination, so a failed patch leaves DEST/rtl untouched
work=$(mktemp -d "$dest/.apply.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r "$root/rtl" "$work/rtl"
echo "apply: $revision from $root/rtl"

# Apply each patch exactly
for name in "${patches[@]}"; do
  file=$patch_dir/$name
  [[ -s $file ]] || { echo "apply: FAIL $file is missing or empty"; exit 1; }
  echo "apply: $name"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work" < "$file" > "$work/patch.log" 2>&1
  then
    sed 's/^/    /' "$work/patch.log"
    echo "apply: FAIL $name does not apply (revision $revision)"
    exit 1
  fi
  sed 's/^/    /' "$work/patch.log"
  if grep -q -i -e 'offset' -e 'fuzz' "$work/patch.log"; then
    echo "apply: FAIL $name applied only at moved lines"
    exit 1
  fi
  if find "$work/rtl" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply: FAIL $name left rejected hunks"
    exit 1
  fi
done

# Replace the destination copy
rm -f "$work/patch.log"
rm -rf "$dest/rtl"
mv "$work/rtl" "$dest/rtl"
echo "apply: $revision written to $dest/rtl ($(ls "$dest/rtl"/*.sv | wc -l) files)"
