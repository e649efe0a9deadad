  // the broadcast word is the same on both sides only for a valid entry
  always @* begin
    if (list_entry_valid) begin
      assume (base__list_address == gated__list_address);
      assume (base__list_mask == gated__list_mask);
    end
  end
