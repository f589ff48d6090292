# the clock gate wrapper is behavioural for simulation, and synthesis takes the kit's gate with test enable.
# slang names each instance's module apart, so every copy is retyped to the one name that the map knows.
chtype -set timc_clock_gate {t:timc_clock_gate$*}
techmap -map $::env(CLOCK_GATE_MAP)

# The netlist reader of the later stages takes no parameter on a black box instance. The top
# instantiates the lane without an override, so the default that slang wrote in goes.
setparam -unset CONJ_TAPS t:timc_lane

# Register arrays become one register per word, named ARRAY[WORD], before synthesis sees them as
# memories. Left to the memory passes, the words of an array that is written in one cycle are
# merged into one wide word under the first word's name (the interpolators' partial held
# partial[1] as bits 35 to 69 of partial[0]), and the sign-off comparison with the RTL then pairs
# the wrong registers (timc:rtl in signoff/pending).
if {[info exists ::env(SYNTH_MEMORY_WORDS)] && $::env(SYNTH_MEMORY_WORDS)} {
  memory_collect
  memory_map
}
