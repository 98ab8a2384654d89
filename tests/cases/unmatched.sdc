# Functional constraints with one exception that matches nothing, which the placed checks must refuse
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_false_path -from [get_ports res_spare]
