# draw 19 of the mutant check on mce_banks: the reset term of level 2's gate enable inverted
s/^  assign level_enable = {3{rst}} | pipeline_enable;$/  assign level_enable = {~rst, rst, rst} | pipeline_enable;/
