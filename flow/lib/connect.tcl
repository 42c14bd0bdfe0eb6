# Supply connections

# Join the cells added since the grid was built to VDD and VSS
connect_supplies
