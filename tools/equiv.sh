#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR RTL_LIST [stitched]" >&2
  exit 2
fi

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
rtl_list=$(realpath "$4")
stitched=${5:-}
platform=${PLATFORM_DIR:?}
kit=${KIT_REFS:?}
top=${TOP:-pxe_encoder}

# LIBRARIES
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Macros of the RTL, such as a revision, from DEFINES
define_args=()
for define in ${DEFINES:-}; do define_args+=(-D "$define"); done

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one folder below.
rm -rf "$work"
mkdir -p "$work/in"
mapfile -t sources < "$rtl_list"
# Stitched scan outputs have no counterpart in the RTL, so they come off the reference and off a copy of the
# netlist. The port becomes an inner wire, which serves both the placed netlist (assigns) and the routed one
# (port buffers drive it).
remove=()
if [[ $stitched == stitched ]]; then
  remove=(--remove-port scan_out)
  sed -E -e '/^ *scan_out,$/d' -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;$/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"
  if grep -qE '^ *(output .*\<scan_out\>|scan_out[,)])' "$work/in/net.v" \
      || ! grep -qE '^ *wire (\[[0-9]+:[0-9]+\] )?scan_out;$' "$work/in/net.v"; then
    echo "equiv.sh: scan_out is still a port of $work/in/net.v" >&2
    exit 1
  fi
else
  cp "$netlist" "$work/in/net.v"
fi
gatesyn ref --top "$top" "${lib_args[@]}" "${define_args[@]}" "${remove[@]}" -o "$work/in/ref.v" \
  --findings "$work/findings.txt" "${sources[@]}"
cp -r "$stages" "$work/in/stages"

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_net', 'clk_reg']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# CHECK
# Only exit 0 is a pass: 2 is no answer, and the others are refusals or faults.
cd "$work"
eqcheck --config job.yaml
