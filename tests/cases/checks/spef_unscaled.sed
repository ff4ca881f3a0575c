# The slow corner's parasitics lose their corner scale and read nominal
s/^\*C_UNIT .*/*C_UNIT 1 PF/
