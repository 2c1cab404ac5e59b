#!/usr/bin/env bash
# ECO revision testbench runs

set -euo pipefail

usage() {
  cat <<'EOF'
usage: eco/run_tb.sh REVISION [TEST ...]
  REVISION is base, eco1 or eco2. The script writes the revision's RTL with eco/apply.sh into
  build/eco_tb/REVISION, copies tb/ beside it, applies eco/eco_tb.patch exactly and runs the patched
  tb/run.sh there on that RTL, with the cases of the project. With no TEST, every run is made.
  ECO_TB_DIR names another folder for the copies, and ECO_TB_WRITE_ONLY=1 stops once they are written.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)

[[ $# -ge 1 ]] || { usage; exit 2; }
revision=$1
shift
case $revision in
  base | eco1 | eco2) ;;
  *) usage; exit 2 ;;
esac
dest=${ECO_TB_DIR:-$root/build/eco_tb/$revision}
tb_patch=$root/eco/eco_tb.patch

# Write the revision's RTL
"$root/eco/apply.sh" "$revision" "$dest"

# Patch a copy of the bench, exactly as the RTL patches are applied
[[ -s $tb_patch ]] || { echo "run_tb: FAIL $tb_patch is missing or empty"; exit 1; }
work=$(mktemp -d "$dest/.tb.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r "$root/tb" "$work/tb"
echo "run_tb: eco_tb.patch"
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work" < "$tb_patch" > "$work/patch.log" 2>&1
then
  sed 's/^/    /' "$work/patch.log"
  echo "run_tb: FAIL eco_tb.patch does not apply"
  exit 1
fi
sed 's/^/    /' "$work/patch.log"
if grep -q -i -e 'offset' -e 'fuzz' "$work/patch.log"; then
  echo "run_tb: FAIL eco_tb.patch applied only at moved lines"
  exit 1
fi
if find "$work/tb" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "run_tb: FAIL eco_tb.patch left rejected hunks"
  exit 1
fi
rm -rf "$dest/tb"
mv "$work/tb" "$dest/tb"
echo "run_tb: bench written to $dest/tb"
[[ ${ECO_TB_WRITE_ONLY:-0} == 1 ]] && exit 0

# Run the patched bench on the revision's RTL, package first
rtl="$dest/rtl/vdcm_pkg.sv $(ls "$dest"/rtl/*.sv | grep -v '/vdcm_pkg.sv$' | tr '\n' ' ')"
REVISION=$revision RTL_FILES=$rtl RUN_ROOT=$root "$dest/tb/run.sh" "$@"
