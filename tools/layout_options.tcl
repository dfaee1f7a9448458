# Options that only this router takes, added to OpenROAD commands of the layout stages.

# CLOCK TREE
# Without a bound the tree builder spends skew on data paths. 25 ps keeps the port registers
# within the sign-off spread around their mean arrival.
set cts_own_options {-max_skew 25}
