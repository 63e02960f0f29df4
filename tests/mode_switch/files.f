tests/mode_switch/mode_switch_tb.sv
tests/mode_switch/reset_switch_tb.sv
tests/mode_switch/shift_entry_tb.sv
rtl/lib/cwb_sync.sv
rtl/lib/cwb_reset_sync.sv
rtl/lib/cwb_clock_gate.sv
rtl/lib/cwb_clock_gate_inverted.sv
rtl/cwb_clock_leg.sv
rtl/cwb_glitch_free_mux.sv
rtl/cwb_clock_divider.sv
rtl/cwb_clock_reset.sv
rtl/models/ICGx2_ASAP7_75t_SL.v
rtl/models/NAND2x2_ASAP7_75t_SL.v
rtl/models/DLLx1_ASAP7_75t_SL.v
rtl/models/NAND3x2_ASAP7_75t_SL.v
rtl/models/AO21x2_ASAP7_75t_SL.v
rtl/models/DFFHQNx2_ASAP7_75t_SL.v
rtl/models/BUFx4_ASAP7_75t_SL.v
rtl/models/BUFx8_ASAP7_75t_SL.v
rtl/models/BUFx12f_ASAP7_75t_SL.v
