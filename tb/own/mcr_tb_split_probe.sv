// ============================================================================
// mcr_tb_split_probe.sv : split-unit probe of the reset_split own check
// ============================================================================

module mcr_tb_split_probe #(
  parameter type part_t = int
) (
  output bit    present,
  output bit    take,
  output bit    waits_fill,
  output part_t head
);

  assign present = 1'b1;

  // Take of the presented part
  assign take = mcr_tb.dut.u_ref_tags.unit_valid === 1'b1 && mcr_tb.dut.u_ref_tags.unit_take === 1'b1;

  // The head is queued, not presented, and pins a tile that is not yet valid
  assign waits_fill = mcr_tb.dut.u_ref_tags.head != mcr_tb.dut.u_ref_tags.tail &&
                      mcr_tb.dut.u_ref_tags.unit_valid !== 1'b1 &&
                      |(mcr_tb.dut.u_ref_tags.queue_pins[mcr_tb.dut.u_ref_tags.head_index] &
                        ~mcr_tb.dut.u_ref_tags.tag_valid);

  // Descriptor of the head part
  always_comb begin
    head.mb_x      = int'(mcr_tb.dut.u_ref_tags.unit_mb_x);
    head.mb_y      = int'(mcr_tb.dut.u_ref_tags.unit_mb_y);
    head.plane     = int'(mcr_tb.dut.u_ref_tags.unit_plane);
    head.band      = int'(mcr_tb.dut.u_ref_tags.unit_band);
    head.pass_ref  = int'(mcr_tb.dut.u_ref_tags.unit_ref);
    head.mode      = int'(mcr_tb.dut.u_ref_tags.unit_mode);
    head.cont      = mcr_tb.dut.u_ref_tags.unit_cont;
    head.end_row   = int'(mcr_tb.dut.u_ref_tags.unit_end_row);
    head.end_group = int'(mcr_tb.dut.u_ref_tags.unit_end_group);
  end

endmodule

bind mcr_tb mcr_tb_split_probe #(.part_t(part_t)) u_split_probe (
  .present    (split_probe),
  .take       (split_take),
  .waits_fill (split_waits_fill),
  .head       (split_head)
);
