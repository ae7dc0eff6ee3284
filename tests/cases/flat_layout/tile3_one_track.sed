# Move u_tile3 east by one M5 track (48 nm)
s/^\(    - u_tile3 ssm_tile + FIXED ( \)78000\( 1080 ) N ;\)$/\178048\2/
