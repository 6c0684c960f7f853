# A fast timing view written with the slow corner's delays, as a session with
# several corners loaded can write it: the slow view renamed as the fast one.
# expect: fast is not faster than typical
s/pfu_slow/pfu_fast/g
