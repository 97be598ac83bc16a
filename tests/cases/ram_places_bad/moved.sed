# Moves one survivor RAM 0.048 um east
s/^\(    - u_survivor_memory\.u_survivor_ram_3\.u_macro fakeram7_256x32 + FIXED ( \)201322 /\1201370 /
