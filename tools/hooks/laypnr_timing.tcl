# place and route timing settings

# Have timing, repairs and reports aim at what sign-off will read, crosstalk
# included, rather than at the plain tables.
set_signoff_aim
