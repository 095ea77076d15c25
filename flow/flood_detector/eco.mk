# RELEASE 1.1 ECO SETTINGS
# Fill that the new cells may replace, and that fills the rest of each stretch again afterwards.
export ECO_FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# New paths get delay cells below this hold slack at the fast corner, in ps.
export ECO_HOLD_MARGIN = 8
