# Move one station register ten rows and leave another unfixed
s/^\(    - u_crossbar\.g_lane\\\[0\\\]\.u_station_2\.data_q\\\[107\\\]\$_DFF_P_ [^ ]* + FIXED ( [0-9]* \)\([0-9]*\) /\1999999 /
s/^\(    - u_crossbar\.g_lane\\\[2\\\]\.u_station_2\.data_q\\\[107\\\]\$_DFF_P_ [^ ]* + \)FIXED /\1PLACED /
