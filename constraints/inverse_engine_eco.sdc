# RELEASE 1.2 ECO
# Read after constraints/inverse_engine.sdc in every mode of the ECO's sign-off.
