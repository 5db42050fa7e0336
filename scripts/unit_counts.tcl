# Cells and flops by unit at synthesis, with the hierarchy kept for counting only (make unit-counts)
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(UNIT_OUT)

# Kit, slow corner, three threshold voltages as in flow/config.mk
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
set macros [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]
foreach lib [concat $libs $macros] {
  read_liberty -lib $lib
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# RTL, read as the flow reads it
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top amiens_rmu \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 {*}$::env(UNIT_RTL)
hierarchy -check -top amiens_rmu
yosys proc
memory_collect
memory_map

# Generic synthesis without flattening
synth -top amiens_rmu -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top amiens_rmu -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Mapping
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D 1111
opt_clean -purge

tee -o $out_dir/unit_stat.txt stat
tee -q -o $out_dir/unit_stat.json stat -json
