# speed grade 2: shift as released, with the crossings bounded to the grade's core period
set core_period 888
source constraints/shift.sdc
