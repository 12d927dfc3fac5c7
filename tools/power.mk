# Reports on a stage's database, such as its power, at four threads beside other runs. Kept out of
# tools.mk, whose content is in every stage's key.
PNR_REPORT = FLOW_HOOKS=tools/hooks laypnr -threads 4 -exit
