# An OFF retire of a last candidate leaves the slot in use
s/(take_release | take_no_match | take_off | take_pass) & cand_last &/(take_release | take_no_match | take_pass) \& cand_last \&/
