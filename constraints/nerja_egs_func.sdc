set constraints_dir [file dirname [info script]]
source $constraints_dir/grade_850.sdc
source $constraints_dir/clocks_func.sdc
source $constraints_dir/derates.sdc
source $constraints_dir/interfaces.sdc
source $constraints_dir/exceptions.sdc
