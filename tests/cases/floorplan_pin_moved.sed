# Move halo_e_out[3] to 5 um above the south edge, away from halo_w_in[3]
/^ *- halo_e_out\[3\] /,/;$/s/FIXED ( \([0-9-]*\) [0-9-]* )/FIXED ( \1 5000 )/
