# Synthesis of fbc for ASAP7 at the SS corner
yosys -import

set top fbc
set out build/fbc/synth
if {[info exists ::env(SYNTH_OUT)]} {
  set out $::env(SYNTH_OUT)
}
file mkdir $out

set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_lib $lib_dir/fakeram7_64x256.lib

# Kit cells and the SRAM as black boxes
foreach lib [concat $logic_libs [list $flop_lib $sram_lib]] {
  read_liberty -lib $lib
}

# RTL in the order that design.json gives
set rtl [exec python3 -c {import json; print(*json.load(open("design.json"))["files"])}]
read_slang --threads 4 --ignore-assertions --top $top {*}$rtl
hierarchy -check -top $top

yosys proc -latches error

# Slang reads an unpacked array that is written element by element (the
# encoders' stage_valid and stage_step) as a memory. Mapped here, before any
# optimization, its flops are named by element as in the RTL and get the keep
# below.
memory_collect
memory_map

# A flop's output net has a name in every module it passes through. Marking the
# one in the module that assigns it makes that name win after flattening.
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} w:* %i
flatten

# Every flop is kept, so that registers with the same next state are not
# merged into one flop. The RTL replicates some of them on purpose to split
# their fanout, and the comparison with the RTL at sign-off pairs each register
# with a flop of its own name.
setattr -set keep 1 {t:$*dff*}

# Generic synthesis. Adder chains become carry-save trees here. The kit's
# full- and half-adder cells are left out, since mapped through them large
# ASAP7 blocks came out slower than with ABC's own gates.
synth -top $top -flatten -noabc -arith_tree -run coarse:
opt_clean -purge

# Flops named after their register bits, so that equivalence pairs them by name
splitnets
yosys rename -wire {t:$_*DFF*}

# DFFHQx4 has no scan twin, and synchronizers are instantiated cells, so a
# flop that maps to neither DFFHQNx* stops the run at the mapped check.
set flop_dont_use {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}
set flop_args {}
foreach cell $flop_dont_use {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_args
opt

setundef -zero

# Logic on LVT only, mapped for delay. The SLVT swap is left to timing repair
# after placement, where the wires are known and the share stays small.
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args -D 600

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $out/check.txt check
tee -o $out/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
