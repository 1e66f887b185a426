s/pair_valid <= load_word | load_upper;/pair_valid <= load_word;/
