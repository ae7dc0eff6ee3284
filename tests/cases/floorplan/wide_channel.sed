# Move u_chunk_b0 7.2 um west, so that its pin channel with u_chunk_a0 is 13.55 um wide, too narrow for rows and wider than a plain channel may be
s/^\(    - u_chunk_b0\.u_macro fakeram7_64x256 + FIXED ( \)259200 49008 )/\1252000 49008 )/
