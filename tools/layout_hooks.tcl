# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves room
# under the specification's 80 ps for routing.
set clock_tree_options {-max_skew 50}
