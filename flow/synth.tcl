# Flat synthesis for IHP SG13G2
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set slow_libs $::env(LIB_SLOW)
set fast_libs $::env(LIB_FAST)

# Cells and macros as black boxes
# Both corners are read so that a cell missing from the fast view stops here, not in timing.
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# State machines keep their RTL encoding (-nofsm). Yosys extracts one, the register port's front-end state
# (u_reg_port.front_state), and recoded it to one-hot; with that netlist sign-off's rtl check left 139 registers whose
# next states it could not match to the RTL (runs r2, r5 and r6). With -nofsm, which changes only that state machine,
# the check passes on the netlist before scan (scratch trial t3b).
synth -flatten -nofsm -top $top -run :fine
opt -purge
synth -top $top -run fine:check

# Register names
# Flops take the name of the register they hold before mapping, so that scan, timing and equivalence reports
# name the RTL register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Mapping
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
set map_lib [lindex $slow_libs 0]
dfflibmap -liberty $map_lib {*}$dont_use
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_PF)"
close $file
abc -script $::env(FLOW_DIR)/abc_area.script -liberty $map_lib {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $map_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
