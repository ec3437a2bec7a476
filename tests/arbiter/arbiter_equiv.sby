[options]
mode bmc
depth 8

[engines]
abc bmc3

[script]
read_slang psw_egress_arbiter.sv psw_egress_arbiter_frozen.sv arbiter_miter.sv --top arbiter_miter
chformal -assert -remove c:u_new.* c:u_frozen.*
prep -top arbiter_miter
select -assert-none t:$assert c:u_new.* %i
select -assert-none t:$check c:u_new.* %i
async2sync

[files]
rtl/psw_egress_arbiter.sv
tests/cases/psw_egress_arbiter_frozen.sv
tests/arbiter/arbiter_miter.sv
