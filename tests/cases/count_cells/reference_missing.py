# The floorplan database that holds the synthesized cells is not there.
EXPECT = "cannot read"


def paths(database, reference):
    return database, reference.with_name("no_such_floorplan.odb")
