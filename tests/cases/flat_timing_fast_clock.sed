# Main clock of 1 ns, which no register-to-register path meets
s/^set period 8\.695$/set period 1.0/
