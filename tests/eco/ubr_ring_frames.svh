// ============================================================================
// ubr_ring_frames.svh : ring frame collector and frame helpers
// ============================================================================

// Included inside a bench module that has ring_clk, ring_out_valid,
// ring_out_sof and ring_out_data in scope.

typedef logic [3:0][15:0] frame_t;

frame_t      returned [$];
logic [15:0] collected [$];

always @(posedge ring_clk) begin
  if (ring_out_valid === 1'b1) begin
    if (ring_out_sof === 1'b1)
      collected.delete();
    collected.push_back(ring_out_data);
    if (collected.size() == 4)
      returned.push_back({collected[3], collected[2], collected[1], collected[0]});
  end
end

function automatic frame_t read_frame(logic [11:0] address);
  return {16'h0000, 16'h0000, {4'h0, address}, 16'h8000};
endfunction

function automatic frame_t write_frame(logic [11:0] address, logic [31:0] data);
  return {data[15:0], data[31:16], {4'h0, address}, 16'h0000};
endfunction

function automatic bit accepted(frame_t frame);
  return frame[1][15:14] == 2'b10;
endfunction

function automatic bit refused(frame_t frame);
  return frame[1][15:14] == 2'b01;
endfunction
