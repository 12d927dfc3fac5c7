# Ports held by case analysis get their buffer trees only when asked for.
repair_design -case_ports
