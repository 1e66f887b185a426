# laypnr's tree builder spends skew on timing unless -max_skew bounds it
set tree_options [list -max_skew $clock_skew]
