# deliberate test bug: every segment is sent whatever its quality
s/assign send = res_valid \& quality_pass;/assign send = res_valid;/
