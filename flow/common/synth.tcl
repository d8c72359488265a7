# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to ASAP7 at the slow corner
# ---------------------------------------------------------------------------

yosys -import

set out     $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# ===========================================================================
# Read
# ===========================================================================

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# ===========================================================================
# Generic synthesis
# ===========================================================================

synth -flatten -top $::env(DESIGN) -run :fine
opt -full
# The default adder map is a ripple carry, which put a 12-stage MAJ chain
# on the lanes' check path. A Kogge-Stone carry tree replaces it.
synth -top $::env(DESIGN) -run fine:check -extra-map +/choices/kogge-stone.v

# ===========================================================================
# Mapping
# ===========================================================================

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# Register names must survive for equivalence, so every flop is named
# after the single bit that it drives, once its type is final.
dfflibmap -prepare -liberty $::env(DFF_LIB) {*}$dont_use
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -map-only -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $::env(CELL_LIBS) {
    lappend liberty -liberty $lib
}

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# ABC's delay target is the logic's share of the period (ABC_DELAY_PS); a
# level that leaves it unset maps against the whole period.
set abc_delay $::env(CLOCK_PERIOD_PS)
if {[info exists ::env(ABC_DELAY_PS)] && $::env(ABC_DELAY_PS) ne ""} {
    set abc_delay $::env(ABC_DELAY_PS)
}
abc {*}$liberty {*}$dont_use -constr $out/abc.constr -D $abc_delay

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}[lindex $::env(DRIVER_CELL)] A Y
opt_clean -purge

# ===========================================================================
# Reports and netlist
# ===========================================================================

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$liberty {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
