# ---------------------------------------------------------------------
# handoff_res_data_of.awk: res_data input delays of the first file
# ---------------------------------------------------------------------

# Prints the second file with its res_data input delays taken from the
# first, line by line in order.
/^set_input_delay .*res_data/ {
  if (FNR == NR) {
    delays[++count] = $2
  } else {
    $2 = delays[++used]
  }
}

FNR != NR { print }
