# valid20 stuck at 1 in the enable's select
s/^  assign previous_enable = tile_first ? valid21 : valid20;$/  assign previous_enable = tile_first ? valid21 : 1'b1;/
