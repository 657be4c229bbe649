# Move halo_e_in[0] two microns inside the east edge
/^  PIN halo_e_in\[0\]$/,/^  END halo_e_in\[0\]$/s/RECT  *[0-9.]* \([0-9.]*\) 304\.128 /RECT  301.936 \1 302.128 /
