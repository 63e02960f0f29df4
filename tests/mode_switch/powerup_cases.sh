# Named start states of the power-up runs: name, seed, clk_sel. At RTL the simulator draws the legs'
# flops from the seed, on the netlist the testbench does, so one seed names two different states. Each
# was picked among the first 120 seeds because the 1.1 mux passes pulses from both legs in it, at RTL
# and on its routed netlist at SS and FF.
powerup_cases=(
  "powerup_a 2 0"
  "powerup_b 46 1"
  "powerup_c 36 1"
  "powerup_d 24 0"
)
