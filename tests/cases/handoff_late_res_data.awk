# ---------------------------------------------------------------------
# handoff_late_res_data.awk: res_data input budget 1 ps later
# ---------------------------------------------------------------------

/^set_input_delay .* -max .*res_data/ {
  $2 = sprintf("%.4f", $2 + 1)
}

{ print }
