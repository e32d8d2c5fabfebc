# OPTIONS OF THE LAYOUT TOOL
# The flow sources this file when it exists; every list here is empty in plain OpenROAD.

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves room
# under the specification's 80 ps for routing and the macros' clock pins, which join the leaves
# after the tree is built.
set clock_tree_options {-max_skew 50}
