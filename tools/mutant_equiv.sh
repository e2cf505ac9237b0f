#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: tools/mutant_equiv.sh WORK_DIR MUTANT [RTL_LIST]" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
work=$(realpath -m "$1")
mutant=$2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
kit=${KIT_REFS:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
python=${PYTHON:-python3}

# LIBRARIES
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# UNIT AND MUTANT
rm -rf "$work"
mkdir -p "$work/in"
if [[ $# -eq 3 ]]; then
  cp "$3" "$work/rtl_list.f"
else
  realpath rtl/*.sv > "$work/rtl_list.f"
fi
"$python" scripts/make_mutant.py "$mutant" --rtl-list "$work/rtl_list.f" --out "$work/rtl"
unit_field() { "$python" -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])" "$work/rtl/unit.json" "$1"; }
unit_list() {
  "$python" -c "import json, sys; print(', '.join(repr(v) for v in json.load(open(sys.argv[1]))[sys.argv[2]]))" \
    "$work/rtl/unit.json" "$1"
}
unit_map() {
  "$python" -c "import json, sys; print(', '.join(f'{v}: 0' for v in json.load(open(sys.argv[1]))[sys.argv[2]]))" \
    "$work/rtl/unit.json" "$1"
}
top=$(unit_field top)

# REFERENCES
# Both copies are read the same way. The mutated one is then lowered by Yosys to its gate cells, without
# optimization, because eqcheck takes word cells only in the golden. Its x bits become 0, which the golden's
# free x bits must then accept.
mapfile -t golden_sources < "$work/rtl/golden/rtl.f"
mapfile -t mutant_sources < "$work/rtl/mutant/rtl.f"
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/golden.v" --findings "$work/golden_findings.txt" \
  "${golden_sources[@]}"
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/mutant_ref.v" --findings "$work/mutant_findings.txt" \
  "${mutant_sources[@]}"
cp "$work/mutant_ref.v.boxes" "$work/in/mutant.v.boxes"
read_libs=""
for lib in "${libs[@]}"; do read_libs+="read_liberty -lib $lib; "; done
yosys -q -l "$work/lower.log" -p "${read_libs}read_verilog -icells $work/mutant_ref.v; hierarchy -top $top; \
  techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/mutant.v"

# JOB
# Both designs start from the reset of every domain of the unit and are compared from then on, with the
# test inputs held in functional mode. The clocks are free against each other.
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/mutant.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: reset
reset: {$(unit_map resets)}
reset_cycles: 4
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$(unit_list clocks)]
constants: {$(unit_map constants)}
control_rule: off
budget_wall_s: ${EQUIV_WALL_S:-900}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

# CHECK
# Only exit 0 is a proof: 1 is a difference, 2 no answer, and the others are refusals or faults.
cd "$work"
echo "mutant $mutant: $(unit_field change), unit $(unit_field unit)"
eqcheck --config job.yaml
