# The 1 GHz speed grade (release 2.0). Read ahead of a level's own
# constraints, which derive the clock, every port budget of function mode and
# every exception that counts core cycles from this one value (see Partition
# budgets, The 1 GHz speed grade).
set core_period 1000
