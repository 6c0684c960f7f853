# expect: cells reach outside the die
# expect: the database and the DEF differ
0,/^\(    - \S* FAx1_ASAP7_75t_L .* PLACED ( \)\([0-9]*\) /s//\11\2 /
