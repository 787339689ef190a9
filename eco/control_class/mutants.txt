# Mutants of release 2.2's patched RTL, each in the change itself, for scripts/eco_mutants.py

name: class_compare_true
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = 1'b1 ? 3'd0 : queue;

name: class_compare_false
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = 1'b0 ? 3'd0 : queue;

name: class_bit_0_only
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = p8_class[0] ? 3'd0 : queue;

name: class_bit_1_only
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = p8_class[1] ? 3'd0 : queue;

name: class_2_kept
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd2) ? 3'd0 : queue;

name: class_1_kept
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd1) ? 3'd0 : queue;

name: class_of_next_packet
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p7_class == 2'd3) ? 3'd0 : queue;

name: queue_bit_0_ungated
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd3) ? {2'b00, queue[0]} : queue;

name: queue_bit_1_ungated
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd3) ? {1'b0, queue[1], 1'b0} : queue;

name: queue_bit_2_ungated
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd3) ? {queue[2], 2'b00} : queue;

name: forced_to_queue_1
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd3) ? 3'd1 : queue;

name: forced_to_queue_7
file: rtl/mlfq_result_pipe.sv
from: assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
to: assign p9_queue = (p8_class == 2'd3) ? 3'd7 : queue;

name: revision_back_to_0
file: rtl/metal_revision.sv
from: localparam logic [7:0] METAL = 8'h01;
to: localparam logic [7:0] METAL = 8'h00;

name: revision_bit_1_instead
file: rtl/metal_revision.sv
from: localparam logic [7:0] METAL = 8'h01;
to: localparam logic [7:0] METAL = 8'h02;

name: revision_bit_1_also
file: rtl/metal_revision.sv
from: localparam logic [7:0] METAL = 8'h01;
to: localparam logic [7:0] METAL = 8'h03;

name: revision_bit_7_also
file: rtl/metal_revision.sv
from: localparam logic [7:0] METAL = 8'h01;
to: localparam logic [7:0] METAL = 8'h81;

# Tie breaks of the victim rank between the write register's record and a way of equal key.
# The RTL of the rank is not part of the change, and these mutants stand for the mutation check
# of the patched partition.
name: record_tie_4_8
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j]);
to: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j] & !(i == 4 && j == 8));

name: record_tie_8_4
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j]);
to: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j] & !(i == 8 && j == 4));

name: record_tie_0_9
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j]);
to: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j] & !(i == 0 && j == 9));

name: record_tie_6_5
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j]);
to: ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j] & !(i == 6 && j == 5));

name: partner_tie_8_4
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j]);
to: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j] & !(i == 8 && j == 4));

name: partner_tie_4_8
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j]);
to: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j] & !(i == 4 && j == 8));

name: partner_tie_9_0
file: rtl/mlfq_victim_rank.sv
from: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j]);
to: ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j] & !(i == 9 && j == 0));

# Mutant of the top's threshold scan that drew in sign-off's mutation check of release 2.2's
# block and survived until the aging run read every class 3 threshold
name: control_slot_1_reached_inverted
file: rtl/mlfq_epoch_scan.sv
from: assign update = compare_valid && !found[class_index][slot_index] && reached;
to: assign update = compare_valid && !found[class_index][slot_index] && (reached ^ (class_index == 3 && slot_index == 1));
