# Give the fast model the slow library's name, as a view written with the wrong corner loaded
s/^library (ssm_tile_FF) {$/library (ssm_tile_SS) {/
