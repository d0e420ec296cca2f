# Speed grade: core clock period in ns
set core_period 8.695
