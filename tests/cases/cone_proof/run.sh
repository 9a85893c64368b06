#!/usr/bin/env bash
# Cone proof of the ECO plan on an equal and on an unequal pair: usage run.sh [WORK_FOLDER]
set -euo pipefail

case_folder=$(dirname "$0")
work=${1:-build/cone_proof}
prover=${PROVER:-python3 tools/equiv_cones.py}
platform=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_SS_*.lib* | tr '\n' ' ')
mkdir -p "$work"

prove() {
  local candidate=$1
  set +e
  $prover --golden "$case_folder/release.v" --candidate "$case_folder/$candidate.v" \
    --outputs "$case_folder/outputs" --libs "$libs" --work "$work/$candidate" > "$work/$candidate.result"
  echo $? > "$work/$candidate.exit"
  set -e
  sed "s/^/  $candidate: /" "$work/$candidate.result"
}

# Equal pair: every output proved, exit 0
prove remapped
if [ "$(cat "$work/remapped.exit")" != 0 ] || [ "$(grep -c '^proved ' "$work/remapped.result")" != 3 ]; then
  echo "cone_proof: the equal pair is not proved"
  exit 1
fi

# One gate changed: carry_out shown to differ, nothing proved, nonzero exit
prove changed
if [ "$(cat "$work/changed.exit")" = 0 ] || ! grep -qx 'differs carry_out' "$work/changed.result" \
    || grep -q '^proved ' "$work/changed.result"; then
  echo "cone_proof: the changed pair is not reported as unproved"
  exit 1
fi
echo "cone_proof: passed"
