# previous_enable stuck at 1
s/^  assign previous_enable = tile_first ? valid21 : valid20;$/  assign previous_enable = 1'b1;/
