#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/fill_timing.sh --odb FINAL.odb --gds FILLED.gds --out DIR [--sdc FILE] [--modes func,shift] [--corners slow,fast] [--threads 4]" >&2
  exit 2
}

fail() {
  echo "FAIL: $*"
  exit 1
}

odb=""
gds=""
out=""
sdc=constraints/fbc.sdc
modes=func,shift
corners=slow,fast
threads=4
while [[ $# -gt 0 ]]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --gds) gds=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ -n $odb && -n $gds && -n $out ]] || usage
for corner in ${corners//,/ }; do
  [[ $corner =~ ^(slow|fast|typ)$ ]] || fail "unknown corner $corner (slow, fast or typ)"
done
for mode in ${modes//,/ }; do
  [[ $mode =~ ^(func|shift)$ ]] || fail "unknown mode $mode (func or shift)"
done

# INPUTS
for file in "$odb" "$gds" "$sdc" /opt/signoff/sdc.tcl "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"; do
  [[ -f $file ]] || fail "$file is missing"
done
sdc=$(realpath "$sdc")
command -v openroad > /dev/null || fail "openroad is not installed"
"${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" -c "import klayout.db" || fail "$PYTHON_EXE has no klayout module"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/fill" "$out/parasitics" "$out/timing" "$out/summary.txt" "$out/slack.csv"
mkdir -p "$out/fill" "$out/parasitics"
started=$SECONDS

# FILL INTO A COPY OF THE DATABASE
cp "$odb" "$out/plain.odb"
"$PYTHON_EXE" scripts/fill_timing.py boxes "$gds" "$out/fill/boxes.tsv" | tee "$out/fill/boxes.log"
FILL_TIMING_STEP=insert FILL_TIMING_ODB=$out/plain.odb FILL_TIMING_BOXES=$out/fill/boxes.tsv FILL_TIMING_FILLED=$out/filled.odb \
  openroad -no_splash -no_init -threads 1 -exit scripts/fill_timing.tcl > "$out/fill/insert.log" 2>&1 \
  || fail "inserting the fill failed; see $out/fill/insert.log"
grep '^inserted' "$out/fill/insert.log"
echo "fill read and inserted in $((SECONDS - started)) s"

# EXTRACTION
# Both copies are extracted at once, so each session gets half the threads.
extract_threads=$(( threads > 1 ? threads / 2 : 1 ))
for variant in plain filled; do
  FILL_TIMING_STEP=extract FILL_TIMING_ODB=$out/$variant.odb FILL_TIMING_SPEF=$out/parasitics/$variant.raw.spef \
    timeout 3600 openroad -no_splash -no_init -threads $extract_threads -exit scripts/fill_timing.tcl \
    > "$out/parasitics/$variant.log" 2>&1 &
done
status=0
wait -n || status=1
wait -n || status=1
for variant in plain filled; do
  [[ $status -eq 0 && -s $out/parasitics/$variant.raw.spef ]] || fail "extraction of the $variant copy failed; see $out/parasitics/$variant.log"
  grep 'RCX-0045' "$out/parasitics/$variant.log" | sed "s/^/$variant: /"
done
echo "extracted in $((SECONDS - started)) s"

# CORNERS
# Libraries and capacitance scaling as sign-off uses them. The SRAMs have no -40 C view, so the
# fast corner takes their -55 C one.
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
declare -A role=([slow]=slow [fast]=fast [typ]=typical)
declare -A scale=([slow]=1.12 [fast]=0.88 [typ]=1)
declare -A sram=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C [typ]=typ_1p20V_25C)
IFS=, read -r -a corner_list <<< "$corners"
IFS=, read -r -a mode_list <<< "$modes"
for corner in "${corner_list[@]}"; do
  name=${corner_name[$corner]}
  for variant in plain filled; do
    "$PYTHON_EXE" scripts/fill_timing.py spef "$out/parasitics/$variant.raw.spef" "$out/parasitics/${variant}_$name.spef" "${scale[$corner]}"
  done
done

# TIMING SESSIONS
# One session for each mode, corner and copy, as sign-off times them.
declare -a sessions=()
for mode in "${mode_list[@]}"; do
  for corner in "${corner_list[@]}"; do
    name=${corner_name[$corner]}
    libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$name.lib"
    for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
      libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram[$corner]}.lib"
    done
    for lib in $libs; do
      [[ -f $lib ]] || fail "$lib is missing"
    done
    for variant in plain filled; do
      folder=$out/timing/$mode/$name/$variant
      mkdir -p "$folder"
      (
        export FILL_TIMING_STEP=time FILL_TIMING_ODB=$out/plain.odb FILL_TIMING_SPEF=$out/parasitics/${variant}_$name.spef
        export FILL_TIMING_LIBS=$libs FILL_TIMING_SDC=$sdc FILL_TIMING_ROOT=$PWD FILL_TIMING_OUT=$folder
        export MODE=$mode SIGNOFF_MODE=$mode SIGNOFF_CORNER=$name SIGNOFF_ROLE=${role[$corner]}
        timeout 3600 openroad -no_splash -no_init -threads 1 -exit scripts/fill_timing.tcl > "$folder/session.log" 2>&1
        echo $? > "$folder/rc"
      ) &
      sessions+=("$folder")
      while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
        wait -n || true
      done
    done
  done
done
wait
for folder in "${sessions[@]}"; do
  [[ $(cat "$folder/rc" 2> /dev/null) == 0 ]] || fail "timing session failed; see $folder/session.log"
  # Every name in the SPEF must be found in the design.
  echo -e "spef_warnings\t$(grep -c '\.spef line' "$folder/session.log" || true)" >> "$folder/session.tsv"
done
echo "timed in $((SECONDS - started)) s"

# SUMMARY
corner_names=$(for corner in "${corner_list[@]}"; do echo "${corner_name[$corner]}"; done | paste -sd,)
"$PYTHON_EXE" scripts/fill_timing.py summary "$out" --modes "$modes" --corners "$corner_names"
