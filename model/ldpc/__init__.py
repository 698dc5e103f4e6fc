# Sialkot-LDPC reference model
