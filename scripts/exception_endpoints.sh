#!/usr/bin/env bash
# Exception endpoints of both levels

# Each mode is counted in an openroad session of its own at the slow corner,
# one session at a time. The defaults are the top's ninth run and the
# partition's run F.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${EXCEPTION_OUT:-$root/build/exceptions}
top_run=${EXCEPTION_TOP_RUN:-/var/cache/biya-adsb/run9/signoff/biya_adsb-func}
top_views=${EXCEPTION_TOP_VIEWS:-/var/cache/biya-adsb/run9/flow/biya_adsb/views}
partition_func_run=${EXCEPTION_PARTITION_FUNC_RUN:-/var/cache/biya-adsb/build/signoff/beam_quad-func}
partition_shift_run=${EXCEPTION_PARTITION_SHIFT_RUN:-/var/cache/biya-adsb/build/signoff/beam_quad-shift}
threads=${EXCEPTION_THREADS:-4}
corner=slow_1p08V_125C
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib

# Count one mode: level, mode, sign-off run, SDC, extra Liberty files
count() {
    local level=$1 mode=$2 run=$3 sdc=$4 extra=${5:-}
    local sram_libs
    sram_libs=$(find "$run/liberty" -name "RM_IHPSG13_1P_*_$corner.lib" | sort | tr '\n' ' ')
    mkdir -p "$out/$level"
    echo "Exception endpoints: $level $mode on $run"
    EXCEPTION_LIBS="$cell_lib $sram_libs $extra" \
    EXCEPTION_ODB=$run/layout/final.odb \
    EXCEPTION_SPEF=$run/parasitics/$corner.spef \
    EXCEPTION_SDC=$sdc \
    EXCEPTION_ROOT=$root \
    EXCEPTION_MODE=$mode \
    EXCEPTION_REPORT=$out/$level/$mode.tsv \
        openroad -no_splash -no_init -threads "$threads" -exit "$root/scripts/exception_endpoints.tcl" \
        > "$out/$level/$mode.log" 2>&1
    local status=$?
    grep "^Exception endpoints:" "$out/$level/$mode.log"
    return $status
}

status=0

# Count the partition and the top
count beam_quad func "$partition_func_run" "$root/constraints/beam_quad_func.sdc" || status=1
for mode in capture shift; do
    count beam_quad $mode "$partition_shift_run" "$root/constraints/beam_quad_$mode.sdc" || status=1
done
for mode in func capture shift; do
    count biya_adsb $mode "$top_run" "$root/constraints/biya_adsb_$mode.sdc" "$top_views/beam_quad_slow.lib" || status=1
done

# Sum the path exceptions of each level
for level in beam_quad biya_adsb; do
    cat "$out/$level"/{func,capture,shift}.tsv 2>/dev/null | awk -F'\t' -v level=$level '
        $1 == "mode" { next }
        $3 ~ /^set_case_analysis/ { cases += 1; constants += $5; next }
        { exceptions += 1; endpoints += $5 }
        END { printf "Exception endpoints: %s, %d endpoints under %d path exceptions, %d reached by %d case analyses\n",
              level, endpoints, exceptions, constants, cases }'
done

# Run the bad case, which must fail
echo "Exception endpoints: bad case tests/cases/exception_unmatched.sdc"
if count bad func "$partition_func_run" "$root/tests/cases/exception_unmatched.sdc"; then
    echo "Exception endpoints: FAIL, the bad case passed"
    status=1
elif grep -q "FAIL, exception_unmatched.sdc:[0-9]*: set_false_path matches no endpoint" "$out/bad/func.log"; then
    echo "Exception endpoints: bad case failed as it must"
else
    echo "Exception endpoints: FAIL, the bad case failed for another reason"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "Exception endpoints: PASS"
else
    echo "Exception endpoints: FAIL"
fi
exit $status
