rtl/brd_sync.sv
rtl/brd_clock_gate.sv
rtl/brd_memory_clock_gate.sv
rtl/brd_sample_bank.sv
rtl/brd_state_ram.sv
rtl/brd_codeword_ram.sv
rtl/brd_clocks.sv
rtl/brd_sincos.sv
rtl/brd_nco.sv
rtl/brd_farrow.sv
rtl/brd_pilot.sv
rtl/brd_rotator.sv
rtl/brd_demapper.sv
rtl/brd_lane.sv
rtl/brd_ingress.sv
rtl/brd_descriptor_queue.sv
rtl/brd_scheduler.sv
rtl/brd_state_arbiter.sv
rtl/brd_combiner.sv
rtl/brd_egress.sv
rtl/brd_registers.sv
rtl/brd_status.sv
rtl/snohomish_brd.sv
