# ---------------------------------------------------------------------
# handoff_no_par_err.awk: par_err output delays left out
# ---------------------------------------------------------------------

/^set_output_delay .*par_err/ { next }

{ print }
