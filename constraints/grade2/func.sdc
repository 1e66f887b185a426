# speed grade 2: clk at 888 ps, with the released port delays in ps
set core_period 888
source constraints/func.sdc
