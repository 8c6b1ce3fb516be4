  function four_state_known(input value);
    four_state_known = value === 1'b0 || value === 1'b1;
  endfunction

  function four_state_known_word(input [63:0] value);
    four_state_known_word = (^value) !== 1'bx;
  endfunction

  function [WIDTH-1:0] four_state_merge(input [WIDTH-1:0] first, input [WIDTH-1:0] second);
    integer bit_index;
    begin
      four_state_merge = first;
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
        if (first[bit_index] !== second[bit_index]) four_state_merge[bit_index] = 1'bx;
    end
  endfunction

  function [WIDTH-1:0] four_state_hold(input clock, input enable, input [WIDTH-1:0] next, input [WIDTH-1:0] held);
    begin
      if (enable === 1'b0) four_state_hold = held;
      else if (clock === 1'b1 && enable === 1'b1) four_state_hold = next;
      else four_state_hold = four_state_merge(next, held);
    end
  endfunction

  // A write to an unknown address leaves every word unknown. It starts a new epoch instead of
  // merging each word, and a word is known again once written in the current epoch.
  integer unknown_epoch = 0;
  integer written_epoch [0:DEPTH-1];

  function [WIDTH-1:0] four_state_word(input [63:0] address);
    begin
      if (!four_state_known_word(address)) four_state_word = {WIDTH{1'bx}};
      else if (unknown_epoch != 0 && written_epoch[address] !== unknown_epoch) four_state_word = {WIDTH{1'bx}};
      else four_state_word = memory[address];
    end
  endfunction

  function [WIDTH-1:0] four_state_read(input clock, input enable, input [63:0] address, input [WIDTH-1:0] held);
    four_state_read = four_state_hold(clock, enable, four_state_word(address), held);
  endfunction

  task four_state_write(input clock, input enable, input [63:0] address, input [WIDTH-1:0] data);
    begin
      if (enable === 1'b0) ;
      else if (!four_state_known_word(address)) unknown_epoch <= unknown_epoch + 1;
      else if (clock === 1'b1 && enable === 1'b1) begin
        memory[address] <= data;
        written_epoch[address] <= unknown_epoch;
      end else begin
        memory[address] <= four_state_merge(four_state_word(address), data);
        written_epoch[address] <= unknown_epoch;
      end
    end
  endtask
