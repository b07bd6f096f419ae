#!/bin/bash
# ----------------------------------------------------------------------------
# route_memory_trial.sh : timed and sampled router memory trial
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: scripts/route_memory_trial.sh CANDIDATE GRT_ODB OUT_DIR" >&2
    echo "candidates: stock size7 size5 size4 size3 jemalloc rail_vias rail_pitch" >&2
    exit 2
fi
candidate=$1
odb=$(realpath "$2")
out=$(realpath -m "$3")

jemalloc=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
threads=${TRIAL_THREADS:-14}
test -f "$jemalloc" || { echo "$jemalloc is missing (apt-get install libjemalloc2)" >&2; exit 1; }
test -f "$odb" || { echo "$odb is missing" >&2; exit 1; }
test -n "${FLOW_HOME:-}" || { echo "FLOW_HOME is not set" >&2; exit 1; }
mkdir -p "$out"

# A candidate that misses its estimate can climb to the stock peak, so the
# machine must hold that whatever the candidate. The figures are the route
# stage's own, read from the Makefile.
limit() {
    awk -v name="$1" '$1 == name && $2 == ":=" {print $3}' Makefile
}
python3 scripts/check_route_memory.py /proc/meminfo "$(limit ROUTE_PEAK_MB)" "$(limit ROUTE_MARGIN_MB)" \
    "$(limit ROUTE_PEAK_RUN)"

# Freed pages go back at once and one arena serves each thread, so the peak
# holds less of what the allocator keeps for reuse.
malloc_conf=""
if [ "$candidate" = jemalloc ]; then
    malloc_conf="narenas:$threads,dirty_decay_ms:0,muzzy_decay_ms:0"
fi

log=$out/route_$candidate.log
samples=$out/route_${candidate}_mem.tsv
timing=$out/route_${candidate}_time.txt

MALLOC_CONF=$malloc_conf LD_PRELOAD=$jemalloc \
MTR_TRIAL_CANDIDATE=$candidate MTR_TRIAL_ODB=$odb MTR_TRIAL_OUT=$out \
    /usr/bin/time -v -o "$timing" timeout 4h openroad -exit -no_init -threads $threads \
    flow/route_memory_trial.tcl > "$log" 2>&1 &
timer=$!

# Resident size of the session and its children, and the machine's swap in
# use, once a minute, with the router's last progress line
descendants() {
    local pid
    for pid in $(pgrep -P "$1"); do
        echo "$pid"
        descendants "$pid"
    done
}
printf 'time\trss_gb\tswap_used_gb\tlast_drt_line\n' > "$samples"
while kill -0 $timer 2> /dev/null; do
    rss_kb=0
    for pid in $(descendants $timer); do
        rss=$(awk '/^VmRSS:/ {print $2}' /proc/$pid/status 2> /dev/null || true)
        rss_kb=$((rss_kb + ${rss:-0}))
    done
    swap_kb=$(awk '/^SwapTotal:/ {total = $2} /^SwapFree:/ {free = $2} END {print total - free}' /proc/meminfo)
    line=$(grep -E 'DRT-0195|Completing|DRT-0199' "$log" 2> /dev/null | tail -1 || true)
    printf '%s\t%.1f\t%.1f\t%s\n' "$(date +%H:%M)" "$(echo "$rss_kb / 1048576" | bc -l)" \
        "$(echo "$swap_kb / 1048576" | bc -l)" "$line" >> "$samples"
    sleep 60
done

status=0
wait $timer || status=$?

# Summary beside the log
{
    echo "candidate $candidate, exit status $status"
    grep -E 'Elapsed \(wall clock\)|Maximum resident set size' "$timing" || echo "no /usr/bin/time figures"
    grep -E '^trial ' "$log" || true
    grep -E 'DRT-0267' "$log" | tail -1 || echo "no router figures"
    sort -t $'\t' -k2,2 -g "$samples" | tail -1 | sed 's/^/largest sample /'
} | tee "$out/route_${candidate}_summary.txt"
exit $status
