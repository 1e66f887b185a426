s/\(candidate_y\) > \(rank_y\[r\]\)/\1 < \2/
