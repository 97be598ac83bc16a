# Flips one sample RAM
s/^\(    - u_sample_buffer\.g_lane\\\[1\\\]\.u_sample_ram\.u_macro fakeram_256x128 + FIXED ( 32880 2160 ) \)N ;/\1FN ;/
