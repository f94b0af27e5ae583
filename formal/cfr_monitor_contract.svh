// Input contract of the error monitor
// The gain output is its own reference sample times a gain of 0 to 1, rounded
// to nearest, so each component lies between zero and the reference. This holds
// in every cycle, reset included, since ref and out come from one sample.
function automatic logic between(input logic [15:0] reference, input logic [15:0] gained);
  if (reference[15]) begin
    between = $signed(gained) <= 0 && $signed(gained) >= $signed(reference);
  end else begin
    between = $signed(gained) >= 0 && $signed(gained) <= $signed(reference);
  end
endfunction

always @* begin
  assume (between(ref_i, out_i));
  assume (between(ref_q, out_q));
end

// A finished block with some error
assign reached = old_block_done && old_block_error != 40'd0;
