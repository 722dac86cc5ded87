# Skew bound of the tree builder

# Bound all skew, so that the builder spends none on timing
lappend clock_tree_options -max_skew $clock_max_skew
