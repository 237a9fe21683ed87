# Synthesis and layout, both at-speed modes at once
create_clock -name clk -period 909 [get_ports clk]

# scan_en, scan_mode and bist_mode are left free here, so that synthesis and repair see the
# functional, BIST and scan paths together. Shift paths then get hold repair at the full clock
# rate, which covers the slower shift clock.

source [file join [file dirname [info script]] common.sdc]
