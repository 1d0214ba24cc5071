# Wave assembler closing ECO

# The nets in the final route's violations are laid again, and nothing
# else changes. Those violations sit at the north skid memory's read data
# pins, where the route's thirty iterations ended on the same few wires.
set closing_repairs 0
set closing_plain_clocks {}
set closing_free_inputs {}
