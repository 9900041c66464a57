set core_period 1050
