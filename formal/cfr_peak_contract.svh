// The excess is read only by the slot that a start picks, in the start's own
// cycle, so it is compared only then. The divider's stages hold the last
// peak's values between peaks, where the release copy loaded every sample.
assign compare_excess = old_slot_start != '0;

// A peak taken by a slot
assign reached = old_peak_accepted;
