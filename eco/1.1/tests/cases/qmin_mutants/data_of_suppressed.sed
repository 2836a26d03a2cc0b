# deliberate test bug: a suppressed segment still drives seg_data
s/seg_data <= send ? res_segment : '0;/seg_data <= res_valid ? res_segment : '0;/
