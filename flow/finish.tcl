# Finish steps that both levels share: fill, the final files, extraction and the GDS

# Every row is filled so that the deck sees continuous wells and implants, with the filler of each
# threshold's implant beside cells of that threshold. Plain fillers only: the decaps carry M1 shapes
# of their own, which can break spacing to wires that are already routed.
proc fill_rows {} {
  set fill_masters {}
  foreach vt {L R SL} {
    foreach cell {FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
}

proc write_final {} {
  global run_dir
  write_db $run_dir/final.odb
  write_def $run_dir/final.def
  write_verilog $run_dir/final.v
}

# The kit has one set of extraction rules, so one extraction serves every corner. It is written once
# for each corner all the same, under the name that a level above reads for that corner, and read
# for each corner loaded here.
proc extract_final {} {
  global run_dir platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/final.spef
  foreach corner {SS TT FF} {
    file copy -force $run_dir/final.spef $run_dir/final_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $run_dir/final.spef
  }
}

# KLayout finds the technology's LEF files relative to the DEF's folder, and a DEF read from anywhere
# else loses its signal vias with only a warning. The run-time copy of the platform's technology
# therefore names them relative to the run folder, where final.def lies, and keeps the platform's
# layer map. The SRAMs have no layout and stay empty cells. A hardened block's LEF and GDS are passed
# in, so that its layout replaces its abstract. A GDS streamed without the technology LEF still opens,
# but without the LEF's vias, which are all that signal routing uses, so their instances are counted.
proc stream_gds {block_lefs block_gds} {
  global run_dir platform_dir kit_macros level
  set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    lappend lef_files $platform_dir/lef/$macro.lef
  }
  lappend lef_files {*}$block_lefs
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $run_dir/klayout.lyt \
    --lef-files {*}$lef_files --reference-dir $run_dir >@ stdout 2>@ stderr
  set gds_files [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
  lappend gds_files {*}$block_gds
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=$level -rd in_def=$run_dir/final.def -rd in_files=$gds_files \
    -rd seal_file= -rd out_file=$run_dir/final.gds -rd tech_file=$run_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  set via_count [exec $::env(PYTHON_EXE) -c {
import re
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
lef_vias = {cell.cell_index() for cell in layout.each_cell() if re.fullmatch(r"VIA_VIA(12|23|34|45|56|67)", cell.name)}
print(sum(1 for inst in top.each_inst() if inst.cell_index in lef_vias))
} $run_dir/final.gds]
  puts "GDS signal vias of the technology LEF: $via_count"
  if {$via_count == 0} {
    error "final.gds has no signal vias: KLayout did not find the technology LEF"
  }
}
