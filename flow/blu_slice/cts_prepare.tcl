# KEEP-OUTS
# The strips beside the SRAM pins are opened for the hold buffers.
macros_release_keepouts

# SRAM CLOCK PINS
clock_detach_macros fakeram_256x64 clk
