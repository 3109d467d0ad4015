yosys -import

# LIBRARIES
set liberty_args {}
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang --keep-hierarchy --ignore-assertions --top $::env(DESIGN) {*}$::env(DESIGN_FILES)
hierarchy -check -top $::env(DESIGN)
setattr -unset init

# REGISTER ARRAYS
# Arrays are mapped to flip-flops word by word before coarse synthesis. Its memory passes would
# join neighbouring words into one wide register named after the first word, and the sign-off's
# RTL comparison would then pair those bits with the wrong words. A read beyond the last word
# (a 6-bit channel number into 48 channels) is X in the RTL, so the read-mux inputs that it
# selects are tied to X rather than left undriven.
yosys proc
memory_collect
memory_map
setundef -undriven -undef {w:$memory*}

# COARSE SYNTHESIS
# Units under the top keep their boundary through mapping, so the cell count can be read per unit.
# Booth encoding keeps the FFT twiddle and loop filter products within one stage. State machines
# keep the RTL's encoding, because a recoded state register pairs with no RTL register in the
# sign-off's RTL comparison.
synth -top $::env(DESIGN) -booth -nofsm -run :fine
setattr -mod -set keep_hierarchy 1 {*}[tee -q -s result.string select -list-mod $::env(DESIGN)/t:* %M a:liberty_cell %d]
synth -top $::env(DESIGN) -flatten -booth -nofsm -run coarse:fine
synth -top $::env(DESIGN) -noabc -run fine:

# REGISTER NAMES
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero
set constraints [file join $::env(BUILD) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD)

# NETLIST
tee -o [file join $::env(BUILD) reports synth_units.txt] stat {*}$liberty_args
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER_CELL)
tee -o [file join $::env(BUILD) reports synth_check.txt] check
tee -o [file join $::env(BUILD) reports synth_stat.txt] stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $::env(BUILD) 1_synth.v]
