# Mutants of the patched RTL, each in the change itself, for scripts/eco_mutants.py

name: hold_from_bit_0
file: rtl/mlfq_regfile.sv
from: threshold_hold <= request_wdata[1];
to: threshold_hold <= request_wdata[0];

name: hold_never_written
file: rtl/mlfq_regfile.sv
from: threshold_hold <= request_wdata[1];
to: threshold_hold <= threshold_hold;

name: hold_reset_to_1
file: rtl/mlfq_regfile.sv
from: threshold_hold <= 1'b0;
to: threshold_hold <= 1'b1;

name: status_bit_18_lost
file: rtl/mlfq_regfile.sv
from: assign status = {13'd0, set_pending, active_bank,
to: assign status = {13'd0, 1'b0, active_bank,

name: control_bit_1_lost
file: rtl/mlfq_regfile.sv
from: 6'd0, threshold_hold, sweep_enable}
to: 6'd0, 1'b0, sweep_enable}

name: hold_not_sampled
file: rtl/mlfq_epoch_scan.sv
from: assign held = first_broadcast ? threshold_hold : held_sample;
to: assign held = threshold_hold;

name: sample_tracks_hold
file: rtl/mlfq_epoch_scan.sv
from: held_sample <= held;
to: held_sample <= threshold_hold;

name: sampled_at_second_edge
file: rtl/mlfq_epoch_scan.sv
from: assign first_broadcast = broadcast_phase && (position[4:0] == 5'd0);
to: assign first_broadcast = broadcast_phase && (position[4:0] == 5'd1);

name: broadcast_never_held
file: rtl/mlfq_epoch_scan.sv
from: assign broadcast_valid = broadcast_phase && !held;
to: assign broadcast_valid = broadcast_phase;

name: pending_set_when_held
file: rtl/mlfq_epoch_scan.sv
from: end else if (first_broadcast && !threshold_hold) begin
to: end else if (first_broadcast) begin

name: pending_cleared_at_boundary
file: rtl/mlfq_epoch_scan.sv
from: end else if (start) begin\n      set_pending <= 1'b0;
to: end else if (boundary) begin\n      set_pending <= 1'b0;

name: pending_without_reset
file: rtl/mlfq_epoch_scan.sv
from: if (!reset_n) begin\n      set_pending <= 1'b0;
to: if (1'b0) begin\n      set_pending <= 1'b0;
