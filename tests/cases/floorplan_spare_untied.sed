# Untie the D input of spare flop spare_05_flop_0 from its group's tie net
s/ ( spare_05_flop_0 D )//
