source constraints/func.sdc

# a false path to a register that the design does not have
set_false_path -to [get_pins no_such_register/D]
