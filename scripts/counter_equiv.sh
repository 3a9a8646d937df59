#!/usr/bin/env bash
# Proves rtl/bw_counter.sv sequentially equivalent to the one-sum reference (scripts/counter_reference.sv) for each
# amount width that the RTL uses. The bench reaches only the low 15 bits of a count, so the upper blocks of the
# counter are judged here. COUNTER_RTL names another counter file, for a trial of the check on a bad copy.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl="${COUNTER_RTL:-rtl/bw_counter.sv}"
log_dir=build/owncheck/counter_equiv
mkdir -p "$log_dir"
widths=$(grep -ho 'AMOUNT_BITS(\s*[0-9]\+\s*)' rtl/*.sv | grep -o '[0-9]\+' | sort -un)
status=0
for width in 1 $widths; do
  log="$log_dir/amount_$width.log"
  if yosys -q -l "$log" -p "read_slang scripts/counter_reference.sv $rtl -G AMOUNT_BITS=$width; proc; opt_clean; \
      equiv_make bw_counter_reference bw_counter equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; \
      equiv_status -assert" > /dev/null 2>&1; then
    echo "ok    bw_counter with AMOUNT_BITS=$width is equivalent to the reference"
  else
    echo "FAIL  bw_counter with AMOUNT_BITS=$width is not proven equivalent to the reference (see $log)"
    status=1
  fi
done
if [ $status -eq 0 ]; then echo "COUNTER EQUIV PASS"; else echo "COUNTER EQUIV FAIL"; fi
exit $status
