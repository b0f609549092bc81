# Make the die square
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 600000 600000 ) ;/

# Put a flow-table macro where the fourth partition stands, and cut its pins from their nets
s/^\(    - u_partition_3 \)rtt_partition /\1fakeregfile_128x64 /
s/ ( u_partition_3 [^ ]* )//g
