# Speed grade: core clock period in ns
set core_period 7.692

# Slice south edge: the top's share of the period outside the slice, in ns, counted from the mean
# clock arrival at the slice's registers. Each is the worst share that the flat check measured on
# release 1.2.1's layout (3.26 ns in, 2.38 ns out) with 0.35 ns added.
set south_input_share 3.65
set south_output_share 2.75
