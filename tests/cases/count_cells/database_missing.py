# The database to count is not there, as when a stage has not been run.
EXPECT = "cannot read"


def paths(database, reference):
    return database.with_name("no_such_stage.odb"), reference
