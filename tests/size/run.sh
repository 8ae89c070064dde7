#!/bin/bash
# Holds synthesis's cell count, without buffers, to the specification's estimate for the lane count.
set -u
cd "$(dirname "$0")/../.."
counts=${1:-build/mre/synth_cells.txt}
bad_case=tests/cases/size_over/synth_cells.txt

# ESTIMATE
# The specification estimates 26,000 cells at three lanes and 34,000 at
# five, so about 4,000 a lane on a base of 14,000.
cells_per_lane=4000
base_cells=14000

# Prints the verdict of one cell table and returns 0 when it is inside the estimate.
judge() {
  local file=$1
  if [ ! -s "$file" ]; then
    echo "size: $file is missing or empty"
    return 2
  fi
  local cells
  cells=$(awk '/^without buffers  / {print $3}' "$file")
  if ! [[ "$cells" =~ ^[0-9]+$ ]]; then
    echo "size: no 'without buffers' count in $file"
    return 2
  fi
  local ceiling=$((base_cells + lanes * cells_per_lane))
  local floor=$((ceiling - 2 * cells_per_lane))
  if [ "$cells" -lt "$floor" ] || [ "$cells" -gt "$ceiling" ]; then
    echo "size: $file: $cells cells without buffers, outside $floor to $ceiling at LANES = $lanes"
    return 1
  fi
  echo "size: $file: $cells cells without buffers, inside $floor to $ceiling at LANES = $lanes"
  return 0
}

lanes=$(sed -n 's/.*param int LANES *= *\([0-9]*\);.*/\1/p' rtl/mre_pkg.sv | head -1)
if ! [[ "$lanes" =~ ^[0-9]+$ ]]; then
  echo "size: no LANES parameter in rtl/mre_pkg.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
if judge "$counts"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# The committed bad case must fail with a count, not for a missing file.
judge "$bad_case"
if [ $? -eq 1 ]; then
  passed=$((passed + 1))
  echo "size: bad case fails as it must"
else
  failed=$((failed + 1))
  echo "size: bad case was not rejected on its count"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
