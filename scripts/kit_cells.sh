# Kit cell models for the project's gate-level simulations, sourced by
# scripts/run_bench.sh, scripts/scan_shift.sh and scripts/loc_capture.sh.
# kit_liberty_files prints the kit's SS Liberty files of the three flavours
# that the netlists use, one a line, and fails on a missing one.
# kit_cell_models OUT LOG has Yosys build Verilog models of those cells into
# OUT. Yosys leaves out the clock gates, whose function is a state table, so
# the simulations take those from sim/.

kit_liberty_files() {
  local liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  local flavour file
  for flavour in RVT LVT SLVT; do
    for file in \
        asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib; do
      if [[ ! -f $liberty/$file ]]; then
        echo "no $liberty/$file" >&2
        return 1
      fi
      echo "$liberty/$file"
    done
  done
}

kit_cell_models() {
  local out=$1 log=$2 files file commands=""
  files=$(kit_liberty_files) || return 1
  for file in $files; do
    commands+="read_liberty -ignore_miss_func $file; "
  done
  yosys -q -l "$log" -p "${commands}write_verilog -noattr $out" > /dev/null || {
    echo "Yosys could not build the cell models, see $log" >&2
    return 1
  }
}
