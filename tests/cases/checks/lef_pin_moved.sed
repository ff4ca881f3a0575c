# The first shape of pin clk moves 10,000 um east in the top's LEF, so that
# the LEF no longer matches the GDS
/^  PIN clk$/,/^  END clk$/{
0,/RECT  \([0-9]*\)\./s//RECT  1\1./
}
