# The row pieces left in the edge gap beside each memory are too narrow for a cell, and cut, so that no fill
# puts a well there.
cut_rows -row_min_width $::env(ROW_MIN_WIDTH)
