// A step of the split
assign reached = old_split_k != 6'sd0;
